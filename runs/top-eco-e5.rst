Run e5: the clock-chain step and the clock lift, and the partitions' input transitions
=====================================================================================

This record covers one top ECO run (e5), the probes that led to it and to
the partitions' input transition budget, and three make signoff runs (m3,
m4, m5) that were stopped within their first 50 minutes so that the next
one could start from a later commit. Every figure names its run. Probes
ran on copies of run e3's databases (m2's partition, e3's top), in
OpenROAD or OpenSTA sessions of their own, and changed no committed
result.

Clock slew at TT: the repair chain to the lock-up latch
--------------------------------------------------------

In e3 the two clock pins over 60 ps at TT (scan_lockup_16_0/CLK at
70.9 ps, u_training.fifo_flag_seen[3]/CLK at 65.6 ps) sat on one net,
net11079. A probe walked its drivers up to the core_clk port::

   wire11080(BUFx12f_ASAP7_75t_SL @497.1,58.0) <- max_length11081(BUFx6f_ASAP7_75t_SL @380.2,59.9)
     <- clkbuf_leaf_23_clk_ungated_net(BUFx24_ASAP7_75t_SL @379.1,60.2) <- clkbuf_2_2__f_clk_ungated_net ...

The flow's repair had put max_length11081 beside the leaf buffer, so it
drove 117 um of wire to wire11080, which drove 109 um to the latch at
x 606 um. The clock-leaf split does not touch this net: one load is a
latch, and its two loads are 31 um apart, far from their driver rather
than spread. Commit 914d6ef spaces such a chain of repair buffers evenly
from its source pin to its farthest clock pin, at the chain's largest
size. On e3's database it found only this chain and placed the buffers at
x 455 and 531 um (both BUFx12f). With placement estimates before and after,
the latch's clock slew at the slow corner went from 91.0 to 47.6 ps.

Block skew: where the late registers are
-----------------------------------------

A copy of make measure-clocks' script that lists every top register
(slow corner, flat, e3) gave these arrival ranges from the core_clk port:

============================= ========= ========== ==========
Group                         Registers Earliest   Latest
============================= ========= ========== ==========
partitions (launch spines)    4 x 1,125 319.0 ps   401.5 ps
top, transmit path            1,710     334.4 ps   391.1 ps
top, receive path             3,262     375.8 ps   429.9 ps
top, ungated tap              915       345.0 ps   459.4 ps
top, clock control            110       386.3 ps   439.1 ps
============================= ========= ========== ==========

626 top registers came later than 420 ps, so the 100 ps limit, counted
from the partitions' spines at 319.0 ps, was missed by the tails of the
receive-path and ungated trees, not by one register. At FF the top's own
registers set both ends (222.5 to 328.8 ps). The late registers hung under
a few buffers of each tree. Commit bd0e862 feeds each tree buffer whose
registers end after 415 ps at SS from the net above its parent buffer,
where its earliest register stays at 325 ps or later (the numbers and
their reason are in the Makefile).

Run e5
------

``make eco-rtm_top RUN=e5 CHANNEL_RUN=signoff NUM_CORES=8
RTM_ECO_ROUNDS=1`` ran on a copy of e3's result at commit bd0e862 (06:33
to 07:17), then ``make measure-clocks`` and ``signoff run
signoff/rtm_top.toml -D run=e5 -D channel_run=signoff --only
slack,clocks,electrical``. The step's lines::

   clock repeaters: chain of 2 to net11079, longest wire 118.4 um, now steps of 75.4 um
   clock lift: clkbuf_2_2__f_clk_ungated_net from clknet_1_1_2_clk_ungated_net to clknet_1_1_1_clk_ungated_net, registers at 379.1 to 454.0 ps, less about 24.0 ps
   clock lift: clkbuf_1_0_0_clk_ungated_net from clknet_0_clk_ungated_net to clk_ungated_net, registers at 354.8 to 442.1 ps, less about 26.1 ps
   clock lift: clkbuf_1_1_0_rx_path_clk_regs from clknet_0_rx_path_clk_regs to rx_path_clk_regs, registers at 375.8 to 429.9 ps, less about 24.6 ps
   clock lift: clkbuf_1_0_0_rx_path_clk_regs from clknet_0_rx_path_clk_regs to rx_path_clk_regs, registers at 386.3 to 427.1 ps, less about 24.6 ps
   eco repair: after repair (placed), setup 5.0 ps, hold 5.1 ps
   eco repair: 228 cells new, moved or resized here, 22 by the shift-mode ECO, 278 neighbours, 1003 nets routed again

Detailed routing ended with 0 violations on its first try.

======================================= ============== ==============
Figure                                  e3             e5
======================================= ============== ==============
block core_clk skew, SS                 140.4 ps       115.8 ps
block core_clk skew, FF                 106.3 ps       95.1 ps (met)
latest top register, SS                 459.4 ps       434.8 ps
clock slew at TT, worst register pin    70.9 ps        59.9 ps (met)
setup, functional, SS (sign-off)        +3.3 ps        -19.1 ps, 4 endpoints
electrical (sign-off)                   pass           pass
======================================= ============== ==============

The clock check failed only on the pending row of clock slew, which
nothing failed under any more. The 4 setup endpoints (u_rx_check.partial_q
and u_chan_align.state, from partition 3's rx_slice_data) are those that
the lift probe had left at -19.4 ps. The ECO's own session read them as
met: the lifted nets had no parasitics there, and one round does not
extract them again. The latest register, u_training.fifo_flag_seen[3],
hangs under leaf 23 below a lifted buffer, and the search had stopped at
the first buffer of each branch. Commit 19bc9fd lifts only in the first
of the ECO's rounds, so that the second extracts and repairs what the
lift does, and goes on below a lifted buffer with its registers that much
earlier; on e3's database it then lifts 6 subtrees, leaf 23 among them.
The chain step took the latch's slew under the limit, but its clock
arrival changed little: the lift gave most of the 24.6 ps.

The partitions' input transitions
---------------------------------

Flat timing of e3 missed functional setup by 25.9 ps (make
measure-timing), where sign-off through the partition's views met it. The
path, read again in a flat OpenSTA session::

   u_reset_pipe.stages[2]/CLK 418.3 -> ... place9249/Y (BUFx6f_ASAP7_75t_L, 68.7 fF) 714.8
     -> g_channel[3].u_channel/input155/Y (BUFx12_ASAP7_75t_SL) 937.1 (+222.3, input transition 430 ps)
     -> g_channel[3].u_channel/u_tx_shift.wires[120]/D 1203.2, slack -25.9

input155 buffers core_rst_n inside the partition. Its view's arcs were
written at 0 ps of input transition (write_timing_model takes one value
per input arc, at the session's transition), while the top delivered
430 ps. A top session (views) read the transitions at all 1,716 partition
input pins: 694 over 60 ps, 464 over 100, 115 over 200 and 44 over
320 ps, up to 1,504.6 ps (scan_in[0] of partition 3). By pin family,
cfg_force_bad had 225 pins over 100 ps and tx_slice_data 149. Sign-off
passed its electrical check: it does not judge a macro pin's transition.

A set_timing_derate in the views' constraints left the written arcs
unchanged (core_rst_n setup at SS 209.08777 ps both ways), so the views
also leave out the 5% derate on the partition's own paths; that part was
not pursued. An input transition of 80 ps moved the same arc to
221.3 ps, and its hold arc from 15.0 to 2.7 ps. Commit c58cc1e gives
every data input of the partition a budget of 80 ps, written into each
view as max_transition, with the slow and typical views taken at it and
the fast view at 0 ps; make measure-timing fails on a partition pin over
it. With those views on e3's routed top, repair_design buffered 577 of the
580 pins over 80 ps with 649 cells, and the ECO session's slack stayed at
+6.35 ps setup (hold 13.67 to 12.09 ps). The new check failed on e3
(580 pins, worst 1,504.6 ps) and on a view without the budget.

The shift mode's tool rows, tried again
---------------------------------------

With signoff 1.6d, a scratch configuration on e3 gave the partition's
[[macro]] lib paths with ${SIGNOFF_MODE} and with a [[mode]] variable. The
first ran with the path as written (no such file); with the variable set
in both modes, both modes read the project's [vars] value. A [[macro]]
still takes one Liberty view a corner and none a mode, so the four tool
rows stay, with this attempt in their reasons.

Shift-mode hold through the views, measure against sign-off
-----------------------------------------------------------

e3's measure-timing read shift-mode hold at SS through the views as
-12.0 ps at stitch_tx1_data[92], where sign-off read +11.7 ps. The launch
arrivals agree (640.5 ps). The output delay counts from the register
nearest the mean clock arrival, and the two sessions chose different
ones: sign-off u_training.g_rx[0].u_decoder.group_count[0] at 620.8 ps,
the measure u_ahb_regs.u_status.snapshot_mask[12] at 644.5 ps. Why they
choose differently was not found.

Stopped make signoff runs
-------------------------

m3 (51d88c6), m4 (a5d2cfb) and m5 (01c9521) each started as ``make signoff
SIGNOFF_RUN=signoff`` on a clean clone with an empty HOME, and each was
stopped in the partition's stages (after 21, 46 and 20 minutes) when a
later commit was to go into the run: the chain step, the lift and the
input budget. None produced a figure. Run m6 (19bc9fd) is the one that
went on.
