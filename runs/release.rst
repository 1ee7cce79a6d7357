The release runs
================

Both levels were built again from an empty build folder, on a machine
that had none of the earlier runs' databases, with the steps of ``make
signoff`` run one by one into the run folder ``signoff`` of each level
(``build/rtm_channel/signoff`` and ``build/rtm_top/signoff``) at 8 threads.
The steps were run by hand rather than through one ``make signoff``, so
that the partition's sign-off could run beside the top's flow, and the ECO
stages were run again on the same routed databases as they changed
(below). Figures are at SS unless a line says otherwise.

Partition
---------

Synthesis through routing took 27 minutes, routing 21 of them (commit
e1c98fc; no later commit changes a file that these stages read). The
first ECO, views and whole sign-off reproduced run p2 to the last figure:
the same 18 figures in the record, SIGNOFF OPEN with the stitch TX window
at -10.0 ps on its setup side and the 6 scan enable pins at 323.6 ps of
slew.

**The window ECO timed ideal wires.** The ECO's scan extracted the
routed database's parasitics but never read them back into the timer.
With the release run's SPEF from sign-off read into the same session, the
worst window path (u_tx_shift.wires[7] to stitch_tx_data[7]) read -9.98 ps,
as sign-off does; with the scan's own extraction it read +5.79 ps, and
the three pins with the least hold slack read the same figure to 0.01 ps
(+4.21 ps): no net had any wire.
Both window scans (partition and top) now write the SPEF and read it back
(commits 5cfc11e and cc1e1e5).

With real wires, no pair of branch cells meets the window: the 136 pins
spread about 3 ps wider than it at SS. The ECO therefore also chooses, pin
by pin, the flavour (SLVT as built, LVT or RVT) of the launch register and
of the port buffer that leaves each pin the most slack at SS, TT and FF,
and the delay cells come in all three flavours for finer steps of the
forwarded clock. It chose BUFx16f and HB3xp67 with slower flavours on 87
pins (worst -0.4 ps by its own timing); sign-off read the window met at
TT and FF and -1.6 ps at SS on 23 pins (second sign-off of the partition,
from -10.0 ps on 132). A flavour moves a pin by 3 to 9 ps at SS, while the
earliest pins have about 6 ps between the two sides of the window there.

**The slew ECO.** A new step gives the driver of any net with a pin over
300 ps at SS the next faster flavour. It swapped the BUFx5 that drives the
6 scan enable pins from LVT to SLVT, which left no pin over 320 ps by its
own timing. Its first version extracted the parasitics and then wrote the
database in the same session: extract_parasitics drops the wires'
patches, and sign-off found 9,148 Min_Area and 2,748 Corner_Spacing
violations and 7 wires missing from the GDS (third sign-off, stopped).
flow/common/extract.tcl now writes the SPEF in a session of its own, and
the ECO steps read it (commit 6cf39d3).

Top
---

Synthesis through routing took 67 minutes at 8 threads, 49 of them in
global and detailed routing (commit 99e3034, which buffers the scan_in
ports that feed a partition under their pins and repairs their nets with
the case analysis lifted). Global routing had no overflow; its repair
inserted 2,188 hold buffers and left one setup endpoint, scan_out[15], at
-58.2 ps. Detailed routing ended with no violation.

The clock hook gave port buffers to scan_in[0] to [15]; scan_in[16] to
[19] keep the scan stitch's own. A sign-off of the timing and crossing
checks alone on this database (before the repair ECO below) read:

- crossings pass, with the scan_in entry removed (functional mode holds
  scan_in by case analysis, so no path leaves those ports);
- every port that switches has a buffer (electrical:port_buffers passes);
- 9 pins over the slew limit at SS, the worst at the output of the
  scan_in[10] port buffer (418.9 ps), where run t6 had 86 up to 1.47 ns;
- functional setup -37.3 ps (99 endpoints, partition 3's fifo_underflow
  into training's hold counter), scan outputs -51.2 ps (2 endpoints), hold
  at FF -25.1 ps (230 endpoints, the CRC stage into the TX queue SRAMs),
  and shift-mode hold -158.7 ps at SS (scan_en into the fabric registers'
  scan enables);
- the top's stitch TX window met on both sides at SS, TT and FF.

The flow repairs timing at global routing against estimated wires, which
read none of those misses. A repair step for the top's ECO was written
(flow/rtm_top/eco_repair.tcl): it repairs slew, setup and hold on the
routed database with its extracted parasitics, one SPEF for each corner.
On this database, by its own timing, hold went from -25.1 to +5.0 ps with
402 buffers, and the setup misses from 157 endpoints to one, scan_out[15],
whose path is the wire across the strip from partition 3. Its first two
tries extracted and wrote the database in one session, and their detailed
routing diverged (840,000 and 861,000 violations in the first pass); the
first had also legalized the new buffers with every cell free, which moved
1,374 cells. With the SPEF from a session of its own and every unchanged
cell locked while the new ones are legalized, 446 cells and 905 nets were
routed again: on a copy of the run the first pass stood at 572 violations
at 60% when it was stopped, and on the run itself the passes ended at 929,
109 and 13,796 violations, and the step was stopped. The step calls
detailed_route with its defaults, not with the flow's routing layers and
settings, which may be the cause; that was not tried. It stays in the
Makefile behind RTM_TOP_ECO_REPAIR=1 and is off, so the release run's top
ECO is the routing step and the window step only, run again from the
router's database (5_route_pre_eco.odb).
