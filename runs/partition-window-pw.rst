Runs pw and pw2: eight spine leaves, a drive step and leaf flavours
==================================================================

Question
--------

After run pz (``runs/partition-shift-pz.rst``) the partition missed three
things: the stitch TX window at SS on both sides (setup -1.1 ps, hold
-1.3 ps), shift-mode hold at FF by 0.8 ps on the FIFO's read pointer into
its synchronizer, and the slew limit on 3 scan-enable pins of the TX
launch registers (320.6 ps). Run m8's window tables at SS (the same
placement, four leaves) had each pin only 4.5 to 6.9 ps between the two
sides of its window, and within each leaf the pins 6 to 8 ps apart, the
earliest next to the leaf buffer and the latest at the far end of its
net. Do shorter leaf nets, a larger driver for that scan enable and a
larger repair margin close them?

What ran
--------

Run pw: a clone of c084ae9 with the working tree of pz and these changes,
on a copy of run m8's partition through placement: RTM_SPINE_LEAVES = 8
(eight leaves of 17 launch registers, spine.tcl), the clock tree and
routing with the RX delay line (3 stages), then the ECO with the pin budget
at 75 ps, the shift-mode repair margin at 15 ps and a new drive step
(eco_drive.tcl) between the shift-mode steps and the window ECO, and the
views. NUM_CORES 4 to route, 6 for the ECO.

Run pw2: the ECO of pw again from pw's routed database, with the window
scan also timing each spine leaf in the slower flavours and the window ECO
choosing a flavour for each leaf before each pin's (NUM_CORES 4).

Sign-off ran with ``--only slack,clocks,electrical,routing,sdc,constrained``
on pw; pw2 ran the whole sign-off (``signoff run signoff/rtm_channel.toml -D
run=pw2``), with the pending rows of the shift mode removed.

Result
------

ECO lines of pw::

   [INFO RSZ-0046] Found 171 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 114 hold buffers.
   eco shift hold: worst shift-mode hold -32.3 ps before, 11.5 ps after (wires of new nets estimated), 114 cells new, moved or resized
   eco drive: 22 pins over 300 ps at SS (extraction before the ECO)
   eco drive: place2920 BUFx5_ASAP7_75t_L to BUFx8_ASAP7_75t_L, worst load slew 293.8 ps
   eco window: BUFx24_ASAP7_75t_SL and HB2xp67_ASAP7_75t_SL with 114 pins slower, worst window slack -0.5 ps at any corner
   eco window: 116 cells changed or moved, 233 nets rerouted
   [INFO DRT-0199]   Number of violations = 0.
   eco slew: 0 drivers swapped, 0 pins over 320 ps

With eight leaves the pins of one leaf lie within 2 to 3 ps of each other
at SS, and each pin has 5.5 to 7.6 ps between the two sides of its window
(4.5 to 6.9 with four). The leaves now differ among themselves: the two
leaves next to the root (3 and 4) put their pins up to 6 ps earlier than
the outer ones, which the pins' flavours could take back only in their
steps of 3 to 9 ps. Run pw2's leaf flavours answer that.

ECO lines of pw2 (its shift-mode steps, drive step and slew step read as
pw's)::

   eco window: BUFx24_ASAP7_75t_SL and HB2xp67_ASAP7_75t_SL with 74 pins and 3 leaves slower, worst window slack 0.6 ps at any corner
   eco window: tx_spine_leaf_3 to BUFx16f_ASAP7_75t_L
   eco window: tx_spine_leaf_4 to BUFx16f_ASAP7_75t_L
   eco window: tx_spine_leaf_5 to BUFx16f_ASAP7_75t_L
   eco slew: 0 drivers swapped, 0 pins over 320 ps

pw2's whole sign-off: 25 checks pass; slack failed only on the pending
row of the TX window, under which nothing failed any more, and record on
the hold slack that moved (+0.0006 ns against the recorded -0.075779).
The window's worst pins: setup side +1.1 ps at SS, +3.8 ps at TT, +5.2 ps
at FF; hold side +0.6 ps at SS, +5.1 ps at TT, +7.0 ps at FF. Shift mode:
hold +20.4 ps at SS (stitch_rx_data[16] into its capture register),
+9.2 ps at FF (the FIFO read pointer into its synchronizer); output hold
+15.3 ps at FF (a stitch TX wire). The row was removed and the record run
again with ``--record`` (below).

Sign-off (partition, ``--only``):

================================ ========================== ========================== ==========================
Item                             pz                         pw                         pw2
================================ ========================== ========================== ==========================
hold/shift/SS, TT                met                        met                        met
hold/shift/FF                    -0.8 ps, 2 endpoints       met                        met (+9.2 ps)
output_hold/shift                met                        met                        met
output_setup/func/SS (TX window) -1.1 ps, 5 pins            -0.03 ps, 1 pin            +1.1 ps
output_hold/func/SS (TX window)  -1.3 ps, 13 pins           -0.5 ps, 4 pins            +0.6 ps
TX window at TT and FF           met                        met                        met
electrical                       3 pins over 320 ps         pass                       pass
clocks, routing, sdc,            pass                       pass                       pass, and every other check of the whole run
constrained
================================ ========================== ========================== ==========================

Sign-off with the row removed, ``signoff run signoff/rtm_channel.toml -D
run=pw2 --record`` (NUM_CORES 6), in pw2's clone::

   SIGNOFF PASS rtm_channel: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

The lock is N/A there because the clone has no locked limits beside it;
its limits files equal the project's. ``make measure-clocks-rtm_channel``
read core_clk skew of 61.8 ps at SS and 54.0 ps at FF over the 1,125
registers (the 136 launch registers counted), insertion 178.6 ps at SS,
and ``make sim-scan-rtm_channel`` shifted the 4 chains as traced.

Decision
--------

Eight leaves, the drive step and the leaf flavours stay (728898c), with
runs/signoff.csv renewed from pw2. pw routed at NUM_CORES 4; make signoff
routes at the NUM_CORES it is given, and the router's result depends on
the thread count, so a make signoff at another count may not reproduce
pw2's +0.6 ps. No top has been built on this partition.
