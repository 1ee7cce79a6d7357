Launch spine and trunk
======================

Runs ``build/rtm_channel/sp1`` (the placement of p3 with each version of
flow/rtm_channel/spine.tcl at the clock step), ``build/rtm_channel/r1``
(the first full placement with scan chains and the spine) and
``build/rtm_top/tx1`` (the placement of rtm_top/p3 with
flow/rtm_top/trunk.tcl at the clock step). The stitch TX window was timed
one corner a session with the functional constraints and placement
parasitics, by the same method as flow/rtm_channel/window_scan.tcl.

Flow session against one corner
-------------------------------

The flow's session holds both corners. In it, the forwarded clock's path
showed the fast corner's delays while the data path showed the slow
corner's, so the first spine read -220.2 ps of setup in the flow and
-40.3 ps with the slow corner alone::

  flow session     -220.2   slack (VIOLATED)      core_clk (in) 9.2 (fast)
  slow corner only  -40.3   slack (VIOLATED)      core_clk (in) 18.1

The flow's own constraints (sdc/rtm_channel/flow.sdc) therefore leave the
window out, and every figure below is from single-corner sessions.

Spine versions
--------------

================================ ============ ============ ============ ============ ==========
Spine                            Slow setup   Slow hold    Fast setup   Fast hold    Launch arc
                                 (ps)         (ps)         (ps)         (ps)         (ps)
================================ ============ ============ ============ ============ ==========
Feed buffer at a gate near the   -40.3        +34.0        -17.7        +24.2        450
centre, two branches, 4 leaves
Gate at the TX pins, 2 leaves,   -3.8         -8.3         +2.3         +4.1         280
ICGx4, SDFHx2, BUFx24 + HB4
ICGx8DC, SDFHx4, BUFx6f port     +0.2         -1.9         +3.6         +7.3         202
buffers, 4 leaves, BUFx24 + HB2
r1: as above with scan chains    -9.2         -1.8         -0.3         +7.4         n/a
================================ ============ ============ ============ ============ ==========

The first version put four tree buffers ahead of the gate, which the tree
builder added to balance the gate against the few ungated registers, and
two spine levels after it. About 180 ps of path followed the last shared
cell, and the 5% derates on both sides took 36 ps of the 38 ps window.
Moving the gate to the middle of the TX pins, giving the ungated registers
a buffer of their own and hanging the registers one buffer below the gate
cut the shared-path remainder to about 120 ps.

With scan chains (r1) the spread of setup slack over the 136 wires grew
from 7 to 17 ps. Each launch register's QN also drove the SI of the next
register in its chain, which can lie anywhere in the partition, so the
registers' clock-to-output differed by the length of that wire. The same
net was marked do-not-touch, so hold repair could not mend the chain step
from a launch register, clocked about 180 ps early, into the tree's next
register (-209.2 ps at u_prbs_gen.word[39]/SI after global routing). The
spine script now puts each such load behind a tap buffer, whose output net
repair may buffer (run r2).

Trunk
-----

On tx1 at the slow corner, with the port's BUFx4 driving cell, the trunk
delivered core_clk within 0.7 ps to the four partition pins:

============================== ==========
Pin                            Arrival (ps)
============================== ==========
g_channel[0..3].u_channel      184.8 to 185.5
TX and RX flit-path gate CLK   173.9 (with one BUFx12 ahead)
TX and RX flit-path gate GCLK  218.0, 219.1
============================== ==========

The top's core_clk registers were clocked at 563.5 ps on average (463.6 to
637.6), later than the partitions' registers at about 500 ps, so the delay
cells ahead of the flit-path gates were dropped.

What was not checked
--------------------

These figures rest on placement parasitics. tx1 used the partition views
of p3 and the functional constraints for placement, so its register
figures are an estimate.
