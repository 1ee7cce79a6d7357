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
Detailed route   M11_ROUTE
ECO and views    M11_ECO
================ ===========================================================

M11_END
