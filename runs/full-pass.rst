First full pass of both levels
==============================

Runs ``build/rtm_channel/r4`` (the partition, commit 75faa19 for the clock
step and the first ECO, commit 337e89d for the ECO that stands) and
``build/rtm_top/t3`` (the top, commit 75faa19 with the RTL of commit
7a9aa01, on the partition views of r4). Runs ``build/rtm_top/pv``,
``t3a`` and ``t3b`` decided the top's floorplan at global routing.

Partition: ungated branch and skew
----------------------------------

In run r2 the partition's core_clk tree skew read 108.9 ps at SS against
the 80 ps limit. The registers' clock arrivals at the clock step showed
why: the 13 ungated registers (the gate enable retiming, the
synchronizers that must wake the block) hang on one buffer at the core_clk
pin and were clocked at 171 ps, while the 977 registers behind the gate
sat between 245 and 289 ps. The clock step now puts delay cells (BUFx2)
ahead of the ungated buffer until the two means agree within 10 ps, which
took three cells::

  clock: ungated registers at 171.1 ps, gated tree at 259.6 ps (ungated 13 gated 977)
  clock: 3 delay cells, ungated registers at 258.3 ps

=============================== ============== ==============
Figure (make measure-clocks-    r2             r4
rtm_channel)
=============================== ============== ==============
core_clk tree skew, SS / FF     108.9 / 97.3   47.0 / 55.5 ps
core_clk insertion, SS / FF     258.0 / 142    255.7 / 185.5 ps
Gate arrival, SS                44.0 ps        42.5 ps
rx_fwd_clk insertion, skew, SS  219.5, 5.6 ps  220.3, 5.7 ps
Launch spine skew, SS           9.4 ps         9.4 ps
=============================== ============== ==============

With the launch registers listed as clocked apart for pin timing
(``[[timing.offset]]`` in signoff/rtm_channel.toml), sign-off's port skew
rule passes at every corner, where r2 missed it by 96.3 ps at SS.

Partition: ECO
--------------

The first ECO of r4 also repaired shift-mode hold on the routed database
with the shift constraints (flow/rtm_channel/eco_shift_hold.tcl, 236 new
or moved cells). Detailed routing then stopped with DRT-1231 on a pin of a
neighbouring register, and after the script destroyed that cell's wires
and routed again, 38 violations were left after 64 iterations, 7 of them
shorts, beside the clock roots::

  [INFO DRT-0199]   Number of violations = 38.
  [INFO DRT-0198] Complete detail routing.

That step is now off (``RTM_SHIFT_HOLD_ECO = 0`` in the Makefile), and
the ECO that stands on r4 is the window swap alone, which routed to 0
violations in four iterations.

Partition: sign-off
-------------------

``signoff run signoff/rtm_channel.toml -D run=r4 --record``, whole, in
both modes. The record is runs/signoff.csv.

====================== ======= ==========================================================
Check                  Verdict Detail
====================== ======= ==========================================================
lock, design, bench,   pass    bench 510.0 Gb/s, coverage 96.6% lines and 98.3% branches,
coverage, mutants,             mutants 30 of 30 and 18 of 20
gatesim, rtl, equiv
size, structure,       pass    29,792 placed cells, 47.8% utilization, 1 listed lock-up
placement, routing,            latch, 0 DRC violations, 0 router violations
drc, lvs, grid
power, ir, corners,    pass    19.1 mW (8.2 mW clock), IR drop 0.59% (4.2 mV)
parasitics, electrical
crossings, sdc,        pass
constrained,
exceptions
clocks                 fail    only the three port skew rows of signoff/pending, which
                               nothing fails any more; they are removed
slack                  open    every miss under a pending row, below
====================== ======= ==========================================================

============================== ============ ============ ============
Slack (ps)                     SS           TT           FF
============================== ============ ============ ============
Setup, functional registers    met          met          met
Hold, functional registers     +5.6         +10.2        +6.8
Stitch TX window, setup side   -9.5 (121)   -5.6 (78)    -4.0 (48)
Hold, shift mode               -151.3 (166) -112.9 (163) -93.2 (164)
Stitch TX output hold, shift   -216.1 (196) -161.4 (198) -130.4 (194)
============================== ============ ============ ============

The stitch TX window's worst wires at SS::

  stitch_tx_data[106] setup: data 183.2 ps, forwarded clock 140.1 ps at the pins, slack -9.5 ps
  stitch_tx_data[53]  hold:  data 144.3 ps, forwarded clock 172.3 ps at the pins, slack +5.6 ps

The two sides add up to -3.9 ps, so no choice of the forwarded-clock
branch cells meets both: the wires and the clock spread wider than the
window at sign-off, with 5% derates on both sides of about 180 ps of path.
The project's own single-corner measure (window_scan.tcl) reads +5.2 and
+3.5 ps for the same cells, so it is about 13 ps more generous than
sign-off and cannot stand in for it.

The two reports show where the spread comes from. The latest wire hangs
on spine leaf 3, which reached its register at 114.6 ps on the late side
(25.4 fF on the leaf's net), and the earliest on leaf 1, at 85.4 ps on the
early side (19.7 fF). About 10 ps of the 29 ps is the 5% derate on each
side of the shared 100 ps; the rest is the leaves' own difference in load
and wire. Leaves with equal loads and equal wire to their registers are
the next step for the window, ahead of any change of the branch cells.

The shift-mode misses are between the core and receive trees (the FIFO's
Gray pointers into their synchronizers' first stages), which run on one
scan clock in that mode, and the stitch TX outputs, which shift mode times
against the scan clock's mean arrival while the spine clocks them about
140 ps earlier.

Top: floorplan at global routing
--------------------------------

Each top run was taken through the clock step and globally routed once
with ``-allow_congestion -congestion_iterations 1``, to compare overflow.

=========== ===================================================== ========== ==========
Run         Change                                                Overflow   Wirelength
=========== ===================================================== ========== ==========
pv          placement of run p3's flow, old RTL                   42,484     684,426 um
pv (again)  stitch port buffers in the rows under their pins      16,686     574,688 um
t3a         RTL of 7a9aa01 (mask word selected per channel)       9,621      527,751 um
t3b         SRAMs 13.8 um above the partitions, die 126.9 um tall 15         478,116 um
=========== ===================================================== ========== ==========

In pv, 15,838 of the overflows lay within 20 um of the die's outer edge,
on nets of the stitch ports: the flow's port buffers had spread into the
channels, so each stitch wire ran sideways over the partitions on M6. A
buffer under each pin in the three rows between the die edge and the
partition removed them. Most of the rest traced back to the partitions'
sts_bad_mask pins, whose 544 wires met in one channel mux at mid-strip for
the status snapshot; the RTL now selects each channel's word first. What
was left sat along the partitions' inner edge, where some 560 wires of
each partition must run sideways under the SRAMs, so the SRAMs moved up.
The full global route of t3 then ended with no overflow.

Top: timing at global routing
-----------------------------

The top was placed and repaired with the partition views of r4's clock
step, and then timed at SS with the committed functional constraints, the
views of r4's final database and placement parasitics, in a scratch
session on ``5_1_grt.odb``. Every stitch TX wire first missed by 281.5 ps:
the timing model had written tx_fwd_clk as a clock-to-output pin whose
falling edge arc was -166 ps, and the top's generated clock followed it::

  171.30 v g_channel[0].u_channel/core_clk (rtm_channel)
   11.74 v g_channel[0].u_channel/tx_fwd_clk (rtm_channel)     -159.56

flow/rtm_channel/views.tcl now writes that pin as one negative unate arc
(commit 1957a72), with the delay of the rising edge arc to a falling
output, 135.2 ps at the smallest load.

=============================== ============================= ==============
Endpoints (SS, global route)    Before the view fix           After
=============================== ============================= ==============
stitch_tx<c>_data               -281.5 ps, 544 endpoints      -3.5 ps, 133
u_ahb_regs.u_status snapshot    -40.4 ps, 19                  -40.4 ps, 19
u_training FIFO error flags     -31.8 ps, 11                  -31.8 ps, 11
scan_out                        -22.0 ps, 1                   -22.0 ps, 1
Hold, all                       +6.6 ps                       +6.6 ps
=============================== ============================= ==============

The repair at global routing had met setup except the scan inputs (whose
budget was then shortened), on the earlier views; the snapshot, FIFO error
and scan output paths run from partition pins whose arcs changed with the
final views, and need a repair pass on the routed top. The top's stitch TX
window carries the 5% derates of both sides over the partition's arcs of
about 148 ps, which takes most of the 5 ps that the top keeps.

Top: routed
-----------

Run t3 was routed on 8 threads: global routing ended with no overflow
(479,940 um of wire), and its repair inserted 1,860 hold buffers on the
views of r4's clock step. Detailed routing took 61 iterations, from 12,669
violations after the first to 6, and stopped there: six Rect Only
violations on M5, where the double-width rule of the trunk nets
clk_trunk_foot_net and clk_trunk_east_net turns at a via. The GDS merge
then stopped on an empty rtm_channel cell until the top's configuration
named the partition's GDS (commit after 1957a72). flow/rtm_top/eco_route.tcl
routes the nets of the router's violations again without their rule
(``make eco-rtm_top``). Its run, t3e, was stopped before it finished, at
82 violations after its first pass.

``signoff run signoff/rtm_top.toml -D run=t3 -D channel_run=r4 --only
slack,clocks``, through the partition's final views:

=================================== ============ ============ ============
Slack (ps), endpoints               SS           TT           FF
=================================== ============ ============ ============
Setup, func                         -94.8 (48)   met          met
Stitch TX window, func              -3.5 (132)   -0.3 (20)    met
Hold, func                          met          met          -7.4 (39)
Hold, shift                         -361.4 (890) -295.5       -264.6
Output hold, shift                  -148.7 (171) -127.2       -119.8
=================================== ============ ============ ============

The functional setup misses run from the partitions' sts_bad_mask pins to
the status snapshot; the functional hold misses from the TX framer into
the partitions' tx_slice_data pins, where the repair saw the clock-step
views. In shift mode, the settings message registers on the fabric tree
feed the forced-mask copy, now on the RX flit-path tree, and no step
repairs hold in that mode.

The project's measurements on t3 and r4 (``make measure RUN=t3
CHANNEL_RUN=r4``):

==================================== ======================= ==========
Figure                               SS (FF)                 Limit
==================================== ======================= ==========
core_clk insertion, top registers    497.6 ps                595 ps
core_clk insertion, partition regs   440.2 to 476.9 ps       595 ps
core_clk skew in each partition      47.0 ps (44.6 to 47.1)  80 ps
core_clk skew across the block       148.2 ps (124.4)        100 ps
Gate arrival, flit-path gates        152.6 ps (95.8)         250 ps
Gate arrival, partitions             225.7 to 260.9 ps       250 ps
Gated share                          90.7%, 9,422 of 10,383  90%
rx_fwd_clk insertion, skew           223.1 to 226.2, 5.7 ps  350, 80 ps
Flat timing, func                    setup -79.4, hold -12.9 (FF) 0
Flat timing, shift                   hold -326.1             0
Pin mating                           4 x 137 of 137          all
SLVT share, block                    9.7%                    25%
==================================== ======================= ==========

The measurement gives the latest insertion of each group (497.6 ps for
the top's own registers, 440.2 to 476.9 ps for the partitions') and the
block's spread of 148.2 ps, so some top registers are clocked well before
the partitions' registers. Which branch holds them was not traced before
this record was written.

Simulations of the final netlists (t3 with the partitions of r4): scan
shift through the 20 chains passes (``make sim-scan-rtm_top``), no control
output is unknown after reset (``make sim-reset``), and in the sleep_wake
run all ten wakes open the six regions in 6 cycles with no gate closing
again (``make sim-wake``). The floorplan and scan check passes on the
placed top (``make check-rtm_top CHECK_STAGE=3_place``); on the clock
step's database it reports the trunk's use of the reserved sites and the
buffered scan enable, which it is not written for.
