Run px: a delay line on the partition's stitch RX inputs
========================================================

Question
--------

In shift mode one scan_clk edge launches a stitch TX register of one copy
and captures a stitch RX register of the turned copy (Bombazine-RTM
specification, Stitch ports in shift mode). Flat timing of run m6 missed
that capture by 120.4 ps at SS and 91.9 ps at FF, while the RX inputs have
about 380 ps of functional setup margin at SS. Does a fixed delay line
between each RX port buffer and its capture register close the capture
without costing the partition elsewhere?

What ran
--------

``flow/rtm_channel/rx_delay.tcl``, sourced by the partition's clock step
after the tree and before the repair, puts RTM_RX_DELAY_STAGES cells of
RTM_RX_DELAY_CELL between each of the 136 RX port buffers and its capture
register. Run px is the partition alone, in a clone of commit eb22fee with
that file, the clock step's call and RTM_RX_DELAY_STAGES = 3 of
HB4xp67_ASAP7_75t_R, through synthesis, floorplan, placement, clock tree,
routing, the ECO and the views (``make STAGE-rtm_channel RUN=px
NUM_CORES=4`` for each stage, then ``make views-rtm_channel RUN=px
ABSTRACT_SOURCE=6_final``). Sign-off ran with ``--only
slack,clocks,electrical,routing``. The same command on run m7's partition
(commit eb22fee, the same flow without the line, whose figures equal the
release run's) is the reference.

The clock step's log reads ``rx delay: 136 stitch RX inputs, 3 x
HB4xp67_ASAP7_75t_R each``, and its repair inserted 285 hold buffers, as
m7's did. Detailed routing ended with 0 violations.

Result
------

============================== ==================================== ====================================
Item (sign-off, partition)     m7 (no line)                         px (3 stages)
============================== ==================================== ====================================
hold/shift/SS                  -54.8 ps, 151 endpoints (136 RX      -52.3 ps, 15 endpoints, none of them
                               capture registers)                   an RX capture register
hold/shift/TT                  -47.9 ps, 152                        -41.7 ps, 16
hold/shift/FF                  -44.8 ps, 156                        -39.6 ps, 19
output_hold/shift/SS           -75.8 ps, 136                        -78.0 ps, 136
output_setup/func/SS (TX       -1.6 ps, 23 pins                     -2.9 ps, 39 pins
window)
output_setup/func/TT           met                                  -0.6 ps, 8 pins
electrical, slew at SS         pass                                 3 pins over 320 ps (u_tx_shift
                                                                    wires[127] and [128] scan enables,
                                                                    320.7 ps)
clocks, routing                pass                                 pass
============================== ==================================== ====================================

The line takes every RX capture register out of the shift-mode hold
misses at all three corners. The endpoints that are left in px are the
same 15 to 19 that m7 has beside its 136 RX registers, at the same
figures within 2 ps: the FIFO's read Gray pointers into their
synchronizers' first stages, scan_in[3] into u_rx_train.step[8], the run
and stop-arm synchronizers, and scan_en into a few PRBS error counters'
scan enables. The pending rows had counted them with the RX inputs and
named only those; they now list them.

The partition's other figures moved: the TX window missed at TT as well
as at SS, and three scan-enable pins went 0.7 ps over the slew limit. The
TX window ECO tunes flavours on the routed partition in steps of 3 to
9 ps at SS, so these are within its step, but they are new misses. No top
was built on px, so the flat capture across the stitch was not measured
with the line.

Decision
--------

The line stays in the flow, off (RTM_RX_DELAY_STAGES = 0, the reason in
flow/rtm_channel/config.mk), so that make signoff rebuilds the partition
of the release run. Turning it on needs the TX window ECO and the slew
ECO to take the new placement, and a top built on it to show the flat
capture; the 15 other shift-mode hold endpoints need a repair of the
partition's shift-mode hold, which no step makes.
