Run pz: the partition's stitch ports budgeted at the pins in shift mode
=====================================================================

Question
--------

In shift mode a stitch TX register of one copy launches into a stitch RX
register of the turned copy on the same scan_clk edge (Bombazine-RTM
specification, Stitch ports in shift mode). The partition's shift
constraints had timed both sides against the scan clock's mean register
arrival, so each side missed hold (the 136 RX capture registers by up to
54.8 ps and the 136 TX outputs by up to 75.8 ps at SS in the release run)
without either figure being the path's. Can one budget at the pins, the
RX delay line and a shift-mode hold repair close the capture and the
partition's other shift-mode hold misses without costing the functional
mode?

What ran
--------

A clone of commit c084ae9 took run m8's partition (make signoff of
c084ae9) through placement, copied, and ran the clock tree and routing with
RTM_RX_DELAY_STAGES = 3 (``make cts-rtm_channel`` and ``make
route-rtm_channel``, NUM_CORES 6), then ``make eco-rtm_channel`` with
RTM_SHIFT_HOLD_ECO = "leg repair" and ``make views-rtm_channel``. The
working tree held, beside c084ae9:

- shift.sdc: the stitch ports against the core_clk pin, the RX inputs at
  a minimum of 65 ps and the TX outputs at -65 ps; every other port as
  before; the sign-off configuration's stitch entries to match;
- the scan leg and the shift-mode repair read the sequential libraries
  with the ICGs' held-open condition removed (open_gate_libs.tcl, as the
  top's shift-mode repair already did): without it the registers behind
  the partition's clock gate had no clock in those sessions;
- the repair after the leg: the window scans' extraction at SS and FF,
  the platform's HB delay cells, a margin of 10 ps, and every other cell
  locked while the legalizer ran.

Sign-off ran with ``--only slack,clocks,electrical,routing,sdc,constrained``.
A probe timed the capture across the stitch one corner a session, with
extracted parasitics and a budget of 0 at the pins.

The first ECO try (repair on the placement estimate, margin 15 ps,
neighbours free to move) read 254 endpoints, inserted 222 hold buffers and
moved 771 other cells (993 in all); the window ECO's detailed routing then
stopped with DRT-0206 (net _14405_ open after 1,502 violations in the
first pass). The ECO was started again from the routed database with the
repair as above.

Result
------

ECO lines::

   eco scan leg: kept BUFx6f_ASAP7_75t_R, worst shift-mode hold -143.3 ps before, -77.7 ps after (placement estimate)
   [INFO RSZ-0046] Found 23 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 13 hold buffers.
   eco shift hold: worst shift-mode hold -25.5 ps before, 10.1 ps after (wires of new nets estimated), 13 cells new, moved or resized
   eco window: BUFx16f_ASAP7_75t_SL and HB3xp67_ASAP7_75t_SL with 84 pins slower, worst window slack -0.5 ps at any corner
   eco window: 17 cells changed or moved, 35 nets rerouted

Sign-off (partition, ``--only``): routing, clocks, sdc and constrained
pass (the pin budgets are accepted); slack and electrical fail:

================================ ========================== ==========================
Item                             release run (m8's flow)    pz
================================ ========================== ==========================
hold/shift/SS, TT                151, 152 endpoints, to     met
                                 -54.8 ps
hold/shift/FF                    156 endpoints, -44.8 ps    -0.8 ps, 2 endpoints
                                                            (u_fifo.rd_gray[2] into its
                                                            synchronizer's first stage)
output_hold/shift/SS, TT, FF     -75.8, -54.6, -43.1 ps     met
output_setup/func/SS (TX window) -1.6 ps, 23 pins           -1.1 ps, 5 pins
output_hold/func/SS (TX window)  met                        -1.3 ps, 13 pins
slew at SS                       pass                       3 pins over 320 ps, up to
                                                            320.6 ps (scan enables of
                                                            u_tx_shift.wires[127], [128])
================================ ========================== ==========================

The capture across the stitch, in ps (the specification's table), went
from -100.8, -78.0 and -66.3 at SS, TT and FF on m8's partition after the
leg to +111.1, +65.6 and +39.4. The pin budget may lie from 58.3 to
89.7 ps on pz (both bounds at FF); the flow's budget is now 75 ps. The RX
inputs' functional setup slack at SS went from 406.7 ps (m8) to 62.7 ps,
and 218.0 ps at FF.

Decision
--------

The line (3 stages), the leg followed by the repair, and the pin budget
go into make signoff, the budget at 75 ps. Three misses stay: the FIFO
pointer pair at FF (-0.8 ps, within the repair's 10 ps margin of its own
estimate; the margin is back at 15 ps), the TX window at SS, and the three
scan-enable pins, which the slew ECO's flavour swap could not bring under
the limit (its own timing read 337.1 ps). Run pw takes the next steps on
the same placement: a step that sizes up such drivers before the window
ECO's routing (eco_drive.tcl) and eight spine leaves for the window.
