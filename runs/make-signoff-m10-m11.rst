Runs m10 and m11: make signoff of the repaired RTL
=================================================

Both runs are ``make signoff SIGNOFF_RUN=signoff`` on a clean clone with an
empty build folder and an empty HOME, at the partition's 4 threads for its
clock tree, routing and ECO and 8 for every other step.

Run m10 (1fd2cc2)
-----------------

m10 started at 22:33 on the RTL of the ten mends. Its partition reached
the ECO at 23:18 (synthesis to routing in 45 minutes, 0 global-route
overflow) and stopped in the shift-mode hold step::

   [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified
   [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'tx_scan_tap_84/Y'.
   Error: eco_shift_hold.tcl, 76 RSZ-3009

The scan chain's tap buffer tx_scan_tap_84 drives only the scan input of
u_tx_shift.wires[86], a stitch TX launch register that the spine step holds
for the window ECO. repair_timing took that input as an endpoint to pad and
found no load that it may buffer. The first change left the stitch TX ports
out of the repair (05f06a9): the hold endpoints fell from 261 to 176 and the
step stopped again on the same tap. The step only excluded the cells that it
held itself, and this register was held before it. It now leaves out the
inputs of every held cell (bc18858), and on m10's routed database it ended
with ``worst shift-mode hold -30.0 ps before, 11.3 ps after (wires of new
nets estimated), 129 cells new, moved or resized``, the 11.3 ps being the
held stitch TX ports, which the check after the repair counts again.

m10 was resumed at its ECO on bc18858 and then stopped, because the
receive FIFO's read-side reset was found and mended in the RTL (3c739e8),
which needs a new partition.

Run m11 (3c739e8)
-----------------

m11 started at 00:31 on the RTL of all eleven mends.

================ ===========================================================
Stage            Result
================ ===========================================================
Synthesis        30,203 cells, 3,753.6 um2
Placement        54% utilization in the flow's report
Global route     0 overflow, 198,915 um
Detailed route   0 violations at 01:18 (29 minutes)
ECO and views    the shift-mode hold step took 300 cells, the window ECO stopped routing (below)
================ ===========================================================

The scan leg and the shift-mode hold step ran::

   eco scan leg: kept BUFx6f_ASAP7_75t_R, worst shift-mode hold -142.0 ps before, -69.8 ps after (placement estimate)
   eco shift hold: worst shift-mode hold -93.6 ps before, 10.5 ps after (wires of new nets estimated), 300 cells new, moved or resized

Run pz's step took 13 delay cells. The window ECO chose its pair with a
worst window slack of +0.5 ps at any corner, then rerouted the nets of both
steps::

   eco window: BUFx24_ASAP7_75t_SL and HB2xp67_ASAP7_75t_SL with 71 pins and 3 leaves slower, worst window slack 0.5 ps at any corner
   eco window: 302 cells changed or moved, 604 nets rerouted
   [ERROR DRT-1231] Pin u_rx_train.bad_mask\[96\]$_SDFFE_PN0P_/SI does not have access point
   eco window: routing again around u_rx_train.bad_mask\[96\]$_SDFFE_PN0P_ (attempt 2)

The second attempt destroyed the wires around that pin. Its detailed
routing went 11,097, 1,610, 1,091 and 496 violations in the first four
iterations, then stood at 492 from the 4th to the 64th. The run was stopped
there, when the session's work was submitted. A count that does not move
for 60 iterations points at cells that leave pins without access, most
likely among the 300 new hold cells and the 302 window cells beside the
launch registers. The routing violations were not yet read by place. The
partition has no final database, no views and no sign-off, and the top was
not started.

Also not done on the repaired RTL: the partition's sign-off, the top, its
three ECO rounds and both own-check sets.
