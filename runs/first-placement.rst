First placement of both levels
==============================

Runs ``build/rtm_channel/main`` and ``build/rtm_top/main``, RTL of commit
26dc97b at DESKEW_DEPTH 4, flow and constraints as committed in 13e4d3b
except that the top ran with a copy of its SDC in which the SRAM derate was
split into two commands (the committed one stopped the flow with STA-0568).
Placed timing at the slow corner, ideal clocks, 5% derate.

Results
-------

============= ============ ================== ======== =========== ========
Level         Stage        WNS / TNS (ps)     Cells    Area (um2)  Overflow
============= ============ ================== ======== =========== ========
rtm_channel   placed       -159.6 / -10,781   30,057   4,239       0.099
rtm_channel   clock tree   -383.5 / -49,660   30,762   4,455       n/a
rtm_top       placed       -375.2 / -72,138   37,013   5,316       0.099
============= ============ ================== ======== =========== ========

Utilization of the partition was 44.7% (west half 44.8%, east half 44.6%),
and of the top band 25%. Register-to-register slack was +151.7 ps in the
partition and +36.2 ps at the top.

Diagnosis and fixes
-------------------

The worst partition path started at the cfg_count_index port and ended at the
PRBS checker's count select in rx_fwd_clk (depth 12, -160 ps). The index is a
quasi-static control that only a register write changes, and the crossing
bound of one period, less the 470.6 ps input budget, left 470 ps for it. The
constraints now bound cfg_count_index and cfg_force_bad by two periods, with
the reason written beside the command.

The 137 stitch TX paths missed by 71 ps at placement because the ideal
forwarded clock arrives at time zero while the data leave through a
flip-flop. After the stock clock tree they missed by 228 ps (setup) and 161 ps
(hold), because that tree does not balance the forwarded clock against the
launch flops. This is the planned launch spine's work and is judged after the
tree, not at placement.

The worst top path went from a partition's fifo_level output across the strip
to the channel aligner and back into every partition as fifo_rd_en, in one
cycle (-375 ps). fifo_level is now a register, the aligner decides each pop a
cycle ahead against the pops in flight, and the FIFO ignores pops after
SLEEP_DONE while armed (commit f350b0a).

The top's views of the partition came from the flow's SDC, which defines the
forwarded clock on the partition's port. The written view then related
tx_fwd_clk to itself, and the top's early check found the four tx_fwd_clk
pins clocked by nothing. The views now come from sdc/rtm_channel/views.sdc
(commit 5478dae).

What was not checked
--------------------

No global route was run, so the overflow figures are global placement's. The
top's timing rests on partition views from the stock clock tree and on
typical-only SRAM views, so it is an estimate. Hold was not repaired.
