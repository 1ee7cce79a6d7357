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
e1c98fc; later commits change the files that these stages read only in
the ECO's variables of flow/rtm_channel/config.mk and the Makefile's ECO
targets, which these stages do not use). The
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

Top sign-off and own checks
---------------------------

The release run's top ECO (commit ad1f1aa: the routing step, which found
no violation to mend, and the window step) swapped 29 stitch port
buffers' flavours; by the window scan's own timing, now with real wires,
the worst side at SS or FF was +0.10 ps. The top's first whole sign-off
found the landing registers' port skew over at TT and FF, which had no
rows, and gave SIGNOFF FAIL before its DRC ended; with those rows added
(commit dca7451) the second whole run (``signoff run signoff/rtm_top.toml
-D run=signoff -D channel_run=signoff --record``) gave SIGNOFF OPEN (23 checks pass; ir, slack, clocks, electrical and constrained open, and levels open because the partition is).

Own checks on the release run's final databases (``make ... RUN=signoff
CHANNEL_RUN=signoff``):

============================= ===============================================
Check                         Result
============================= ===============================================
check-rtm_channel             pass (52.0% of logic cells placed)
check-rtm_top                 pass
measure-clocks-rtm_channel    pass: insertion 179.3 / 131.6 ps, skew 64.9 /
                              55.1 ps, rx_fwd_clk 213.3 ps and 10.8 ps (SS / FF)
measure-clocks                fail: block skew 133.7 ps SS, 120.2 ps FF
                              (t6: 171.4, 122.6); gates 229.3 to 247.3 ps
                              SS; top insertion 461.0 ps; gated 90.7%
measure-timing                fail: flat func setup -45.9 ps SS, hold -25.1
                              ps FF; shift hold -118.7 ps SS, -91.5 ps FF
measure-trunk                 pass: leg repeaters at 147.4 and 152.4 ps SS,
                              104.9 and 109.7 ps FF
measure-slvt                  pass: 8.8% of the block's 160,127 cells
measure-pins                  pass
sim-scan-rtm_channel          pass, 4 chains
sim-scan-rtm_top              pass, 20 chains
sim-reset                     pass
sim-wake                      pass, 10 sleeps and 10 wakes
bench-depth4                  pass: worst RX latency 14 cycles at depth 4,
                              12 at depth 2, against 16
make handoff                  pass: 18 views, the partition's stitch TX
                              arcs within 0.4 ps of flat timing
============================= ===============================================
