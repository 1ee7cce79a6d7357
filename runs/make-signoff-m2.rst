The second make signoff (run m2) and the trunk clearance
========================================================

Run m2
------

``make signoff SIGNOFF_RUN=signoff`` ran as one command on a clean clone
of commit 3fe0cd6, with an empty build folder and an empty HOME, from 18:24
to 21:28 (3 h 04 min, NUM_CORES 8 for the flow, ``-j 8`` for sign-off; a
second ECO run shared the machine from 20:40). The machine was new, so
nothing of the earlier runs was there. The flow files were those of run m1
(b9162e5); the commits between changed make signoff's handling of a
sign-off run that does not pass, the records and the README.

It is the first make signoff that went through to its own checks. Its last
line::

   make signoff: FAIL (rtm_channel OPEN, rtm_top OPEN; own checks failed: measure-clocks measure-timing)

Both levels reproduced run m1's figures exactly:

- Partition: SIGNOFF OPEN, 26 checks pass; open: slack (the stitch TX
  window at -1.6 ps at SS, shift-mode capture across the stitch).
- Top: SIGNOFF OPEN. The failures are those of m1, each now under a
  pending row: 2 M6 spacing markers between clk_trunk_east_net and net9248
  at (418.97, 55.39) um; setup -25.7 ps at SS on 1 endpoint; hold -5.4 ps
  at FF on 2; shift-mode hold -6.2 ps at SS on 6 and -35.3 ps at FF on 56;
  1 slew pin at 326.4 ps; clock slew 84.9 ps at TT on 9 pins; VSS drop
  1.513%; power 238.66 mW; the two tool rows of the shift mode; levels
  open through the partition.
- Own checks: 9 of 11 pass (check-rtm_channel, check-rtm_top,
  measure-slvt, measure-pins, sim-scan-rtm_channel, sim-scan-rtm_top,
  sim-reset, sim-wake, bench-depth4). measure-clocks fails (block core_clk
  skew 167.3 ps at SS and 127.5 ps at FF against 100). measure-timing fails
  (flat setup -34.0 ps at SS on 52 endpoints, flat hold -5.4 ps at FF,
  shift-mode hold -107.9 ps at SS and -88.1 ps at FF).

make signoff calls the run FAIL because two own checks fail, although
both sign-off verdicts are OPEN. ``make handoff RUN=signoff`` then ran to
the end in the same clone (18 views and 3 reports in its manifest).

Cause of the M6 spacing markers
-------------------------------

The trunk's non-default rule gives its M6 and M7 wires three times the
minimum width (0.096 um) and twice the minimum spacing (0.064 um). The
LEF's spacing table for M6 and M7 asks 0.072 um beside any wire wider than
0.033 um. Sign-off's checker holds nets with a non-default rule to the
LEF's spacing; the router held the trunk's neighbours to the rule's.

A search of the wire shapes on m2's final database (every signal net's M6
and M7 metal against the trunk's wide wires, via outlines counted whole)
found three nets closer than 0.072 um:

- net9248, an M6 via outline 0.053 um above the east leg's wide wire at
  x 414.9 um; this is the net of both markers;
- force_mask[6] and scan_in_9_buffered11099, each only corner to corner
  (0.045 and 0.053 um across, 0.033 and 0.045 along), which sign-off's
  checker did not mark.

On the routed database before the ECO (5_route_pre_eco.odb) only the two
corner-to-corner nets were found, so the ECO's own routing put net9248
there.

Running the router's checker (``drt::check_drc``) straight on that
database, along each trunk net, reported 269 markers of other kinds (M3
and M4 spacing and end-of-line) that the router's own run had not, so it
was not used to find the nets.

The routing ECO (flow/rtm_top/eco_route.tcl) now raises the rule's M6 and
M7 spacing to 0.072 um, stores it in the database so that the ECO's later
routing holds it, finds the nets by their shapes
(flow/rtm_top/trunk_clearance.tcl) and routes them again. It runs once
before the repair and once more after the window step.

Cause of the clock slew at TT
-----------------------------

The worst pin, u_training.fifo_flag_seen[2]'s clock, is on net11080. That
net is driven by max_length11081 (BUFx6f) at x 380 um, a buffer that a
repair inserted on the clock net for its length. It runs to a second
repair buffer (wire11080, BUFx12f) at x 497 um, with three registers
between them at 401 to 412 um. The clock-leaf step splits only leaves
whose loads are all registers, so it left this net as built. The other
eight pins were not looked at.

Run e1: the ECO with the trunk clearance and two repair rounds
--------------------------------------------------------------

A copy of m2's routed top (build/rtm_top/e1, with m2's partition) was
given the ECO of this commit: the trunk clearance above, and two rounds of
extraction, shift-mode hold repair and functional repair in place of one.
In m1 and m2 the shift-mode step ran once, before the functional repair,
whose clock-leaf step then moved 15 leaves' clocks and whose new cells'
wires neither step had seen extracted. The worst shift-mode miss at FF
(u_ahb_regs.u_settings.message_data[16], on a fabric_root leaf at 365 ps,
into mask_copy[1][112], on an rx_path_clk_regs leaf at 483 ps) passes no
split leaf, so why the step's own timing met it was not found; the second
round times the repaired database again with its extracted wires.

The first try of e1 was killed by the kernel's out-of-memory killer in the
first routing pass (23 GB), beside m2's sign-off and flat timing; it was
started again at 6 threads (21:13 to 23:26), then
``make signoff-rtm_top RUN=e1 CHANNEL_RUN=signoff`` ran (23:27 to 23:55).
The first routing pass ran with commit dc6bcc3's shape search, which also
counted shapes that meet the trunk only corner to corner, and routed two
such nets again (they came back the same). The last pass ran with commit
3bae746's, which counts only shapes beside the trunk. The shift-mode step's
clock-gate models (2abb391) were not in e1.

The ECO's own log:

- round 1: shift-mode hold -113.7 to +3.0 ps by the step's timing (426
  cells); functional repair from setup -29.7 and hold -24.1 ps to +8.5 and
  +5.0 ps, 15 clock-leaf copies, 710 cells, 4,023 nets routed again;
- round 2, on the extracted result of round 1: shift-mode hold -7.1 to
  -4.9 ps (57 cells); functional repair from setup -26.4 and hold -2.8 ps
  to +7.2 and +5.1 ps, no leaf split, 32 cells, 359 nets routed again;
- window step: 31 port buffers swapped;
- last routing pass: force_mask[6] and net9248 routed again; after it the
  search found force_mask[6] and scan_in_9_buffered11099 beside the trunk.

Sign-off of e1 (``SIGNOFF FAIL rtm_top: 23 passed; failed: slack; open:
routing, ir, clocks, electrical, constrained, levels``):

- functional setup and hold met at every corner: setup +0.3 ps at SS, +4.7
  ps at TT and FF; hold +0.1 ps at SS, +7.4 ps at TT, +5.0 ps at FF (m2:
  setup -25.7 ps at SS, hold -5.4 ps at FF);
- shift-mode hold met at SS (+10.4 ps) and TT (+13.3 ps); at FF 28
  endpoints miss by up to 36.8 ps (m2: 56 by up to 35.3 ps), the worst the
  same path behind the RX path's regional gate, which the step did not time
  (above);
- slack fails only because three pending rows (functional setup at SS,
  functional hold at FF, shift-mode hold at SS) had nothing left under
  them; they were removed after the run;
- routing: 3 M6 spacing markers, net9248 beside the east leg at 416.22 um
  and force_mask[6] beside the west leg at 142.98 um, both at y 55.39 um.
  Raising the rule's spacing in the database did not keep the ECO's router
  away from the trunk, and the shape search missed net9248 after its second
  routing (it found scan_in_9_buffered11099, which sign-off did not mark),
  so it does not see the shapes as sign-off's checker does; the cause was
  not found;
- unchanged from m2: 1 slew pin at 326.4 ps at SS, clock slew 84.8 ps at
  TT on 9 pins, VSS drop 1.513%, the tool rows of the shift mode, levels
  open through the partition; drc and lvs pass; power 238.65 mW.

Cause of the shift-mode hold gap
--------------------------------

Round 2 of e1's shift-mode step read a worst shift-mode hold of only
-7.1 ps on the database after round 1, where m2's sign-off had read
-35.3 ps at FF on nearly the same database. In shift mode scan_mode holds
each ICG's SE at 1. The kit's ICG models give the falling clock arc only
under the condition "(ENA) + (!ENA * SE)", and with it OpenSTA passes no
rising edge through a gate that is held open, so the registers behind the
six regional gates (the rx_path_clk_regs tree among them) had no clock in
the flow's shift-mode session. Sign-off times them with run-time copies of
the models without that condition.

A probe timed m2's final database with sign-off's SS and FF parasitics,
the slow and fast corners loaded and the shift constraints read once after
them: the worst shift-mode hold was -5.6 ps with the kit's models and
-35.32 ps with the condition removed from the sequential libraries, which
is sign-off's -35.3 ps at FF.

The shift-mode step (flow/rtm_top/eco_shift_hold.tcl) now reads run-time
copies of the sequential libraries without that condition, and stops if a
library has none to remove (seen to stop once on a copy that had already
been edited). This change came after run e1 started and has not been run
in an ECO.
