Bombazine-RTM clock trees
=========================

The block has one core clock, built in three parts: a planned trunk at the
top that carries core_clk from its pin to the four partitions and the two
flit-path gates, a regional gate in each partition with a tree below it,
and a launch spine in each partition that clocks the stitch TX registers
and the forwarded clock. The receive clock of each partition has its own
tree from its pin. The tree builder makes only the trees below the gates,
the ungated tap, the receive clocks and the fabric clock. The trunk and the
spines are placed by the flow's own scripts (flow/rtm_top/trunk.tcl and
flow/rtm_channel/spine.tcl), which pass the builder the list of nets that
it may buffer.

Top trunk
---------

This section is the trunk plan that goes with the block. The trunk runs
from the core_clk pin at the middle of the inner edge down the middle
channel to the row above the partitions, and along that row to the four
partition pins. Every stage is a BUFx24 in SLVT, and the root clock mux
(an AO22x2) is swapped to SLVT as well. The two flit-path gates and the
ungated tap hang on the root buffer, because their trees span the strip
and need that time to reach its ends.

=========================== =============================== ===================================
Stage                       Place                           Loads
=========================== =============================== ===================================
Root clock mux              under the core_clk pin          clk_trunk_root
clk_trunk_root              3 rows below the mux            clk_trunk_foot, the TX and RX
                                                            flit-path gates, the ungated tap
                                                            clk_ungated
clk_trunk_foot              middle channel, 2 um above the  clk_trunk_west_leg,
                            partitions                      clk_trunk_east_leg
clk_trunk_west_leg          row above partition 1, at its   clk_trunk_west
                            core_clk pin
clk_trunk_west              channel between partitions      core_clk of partitions 0 and 1
                            0 and 1
clk_trunk_east_leg          row above partition 2, at its   clk_trunk_east
                            core_clk pin
clk_trunk_east              channel between partitions      core_clk of partitions 2 and 3
                            2 and 3
=========================== =============================== ===================================

The west and east branch buffers sit midway between their two partition
pins, so the four pins see equal wire, and each leg of 164 um from the
foot has a repeater half way. The trunk nets carry a non-default rule on M6
and M7: double spacing and triple width, since the kit allows only odd
multiples of a layer's minimum width (its W.3 rules). Below M6, where the
trunk drops to its buffers, the default width and spacing apply. The sites
of the trunk and the gates are held free through placement by fixed decap
cells, which the trunk script removes.

Each partition's regional gate is its first cell after its core_clk pin,
in the row under the pin, so the gate arrival is the pin arrival plus
about 18 ps at SS. The six gates must get the clock within 250 ps of the
port at both corners. ``make measure-trunk RUN=.. CHANNEL_RUN=..`` prints
each stage's arrival and slew from the routed database, one corner a
session. These are the figures of the routed top of run t6 (commit
60a496d) with the partition of run p2, in ps from the core_clk port.

=============================== ================ ========== ========== ==========
Stage output                    Place (um)       SS         FF         Slew SS
=============================== ================ ========== ========== ==========
Root clock mux                  327.1, 107.5     24.6       14.6       20.8
clk_trunk_root                  326.5, 106.9     50.2       30.9       15.7
clk_trunk_foot                  326.5, 57.5      86.6       57.6       31.8
clk_trunk_west_leg              244.5, 57.5      149.3      107.4      21.7
clk_trunk_west                  162.4, 57.5      210.8      155.6      31.6
clk_trunk_east_leg              408.6, 57.5      148.7      107.1      21.4
clk_trunk_east                  490.7, 57.5      203.9      149.7      29.7
Partition 0 to 3 pins           north edges      220.0 to   166.5 to   58.7 to
                                                 231.1      177.0      75.1
Flit-path gates                 326.8, 82.0      56.6       37.3       24.7
Ungated tap input               326.5, 82.6      118.0      70.4       23.5
=============================== ================ ========== ========== ==========

The six regional gates get the clock 220.7 to 231.8 ps after the port at
SS and 167.5 to 178.0 ps at FF (``make measure-clocks``), against 250 ps.
Each leg of 82 um with its buffer costs about 61 ps at SS on the routed
database, so the legs, not the cells, set the trunk's delay.

The first floorplan's trunk (run t5) had an RVT root mux of 48 ps, no leg
repeaters, and the gates inside the partitions 16 to 48 ps from their pins,
and its partition gates got the clock 249.7 to 261.4 ps after the port.

Two branches are balanced with delay cells (BUFx2) after the tree is
built, from the arrivals of the placement's wire estimate
(flow/rtm_top/clock.tcl). The ungated tap gets cells until its registers'
mean arrival is within 10 ps of the gated trees' mean. In shift mode
scan_clk enters both root muxes, and the fabric tree is shallow, so the
fabric mux's scan input gets cells until the fabric registers reach the
middle of the core registers' arrivals in that mode; the functional
fabric clock does not pass them.

The two flit-path gates sit at mid-strip in the middle channel, and the
ungated tap beside them drives the landing register, clock control, the
synchronizers and the register shadows. The tree builder makes the trees
below the gates. On the foot's mid-strip branch (run t6, first try) the
gates were clocked 124 ps after the port and their registers up to 536 ps,
and a balanced spine of buffers along the strip with the builder's trees
below eight taps a gate took them to 395 to 536 ps: each leg of a quarter of
the strip cost 90 ps at SS. On the root buffer the gates are clocked at
61 ps and their registers lie between 377 and 478 ps (mean 427 ps). The configuration variable
RTM_FLIT_GATE_DELAY_CELLS can put delay cells ahead of each gate; it is
empty.

After routing, the top's ECO edits the trees in its first round, timed
on the extracted wires at SS (flow/common/clock_split.tcl). A leaf whose
registers spread over more than 60 um is cut into runs, each behind a copy
of its buffer. An upper net, whose buffer drives only tree buffers, is cut
the same way where its wire to a load takes more than 50 ps, and the kept
buffer moves to its own run's centre. The tree builder had hung 13 or 14
BUFx24 leaf buffers of the ungated tap on one such net over about 130 um,
and their registers came last in the block (112 to 120 ps of wire on run
m8's top, 82 ps on run t9's). Last, a subtree whose registers still end
after 415 ps at SS is fed from the net above its parent, as long as none
of them then comes before 325 ps, because the block's earliest registers
are the partitions' launch spines and the top's earliest flit-path
registers.

The top's clock step is its own script (flow/rtm_top/cts.tcl). The tree
builder takes the driver of each tree net that is neither a buffer nor
fixed for a clock gate, and clones it onto the groups of sinks that a long
Steiner edge separates; the clones' nets get no tree. In run m11 it so
left the fabric mux with 12 of its 794 registers, and the rest had about
2 ns of clock arrival; lifting the flow's cell bar before the builder, the
remedy of run t6, left the same 12. The script holds the tree nets' drivers
FIRM while the builder runs, and it sets the flow's cell bar once the
trees are built, ahead of every repair. In run t12 the fabric tree's 794
registers were clocked 309.6 to 367.1 ps after the port at SS.

Partition gate and tree
-----------------------

The regional gate (u_gate, an ICGx8DC in SLVT after the flow's swap) is
the first cell after the partition's core_clk pin and is placed in the row
under the pin, so that it is clocked at the top trunk's arrival. The wire
across the partition then lies below the gate: a root buffer of the launch
spine (tx_spine_root, BUFx24) in the middle of the TX pins takes the
gate's output to the spine, and the tree builder makes the gated tree of
the other 977 registers from the gate. The few ungated registers (the gate
enable, the receive reset and status synchronizers, the activity detector)
hang on a buffer beside the core_clk pin, so the pin drives only the gate
and that buffer, and delay cells ahead of that buffer bring them to the
gated tree's mean.

Skew in the partition counts every core_clk register, the launch spine's
included, so the gated tree must end within 80 ps of the spine, which is
clocked about 120 ps after the pin. Two settings give the tree that reach:

* The spine root is taken off the gate's net while the builder runs and
  put back by the clock hook. On the gate's net the builder counted it as
  a macro sink and put the registers behind a separating buffer of 45 ps
  at SS.
* Clusters hold up to 40 registers within 40 um, which takes one level off
  the tree.

================================ ============== ============== =============
Figure at placement, SS          r4e            p1 (stock)     p2
================================ ============== ============== =============
Gate clock pin after the pin     48.1 ps        15.2 ps        15.2 ps
Launch spine registers           112 to 122 ps  125 to 129 ps  119 to 123 ps
Gated tree registers             217 to 264 ps  185 to 220 ps  161 to 184 ps
Skew over all core_clk registers 152 ps         95 ps          65 ps
================================ ============== ============== =============

The r4e column is from its routed database (make measure-clocks-rtm_channel),
the others from the clock step's database with the placement's wire
estimate. A balanced spine of buffers across the partition, with the
builder's trees below eight taps, was tried on run p1 and took the
registers to 206 to 254 ps, since each stage costs some 20 ps at SS however
light its load.

Launch spine and forwarded clock
--------------------------------

The stitch TX window compares every wire with the forwarded clock at the
pins within 20 ps, and the 5% derates fall on all of both paths after the
last cell that they share. The launch registers therefore hang on a
spine of their own below the gate:

* a root buffer (BUFx24) in the middle of the TX pins, which carries the
  clock from the gate at the inner edge,
* eight leaf buffers (BUFx16f) in the row above the registers, each
  serving 17 wires from the middle of its group (RTM_SPINE_LEAVES),
* 136 launch registers (SDFHx4 in SLVT) in five rows under their pins, and
  a port buffer (BUFx6f) for each wire in the two rows at the edge,
* the forwarded-clock branch: a copy of the leaf stage (BUFx24), a delay
  stage for the registers' clock-to-output (HB2xp67), the clock inverter
  and the same port buffer as the data.

The ECO stage picks the leaf copy and the delay stage again on the routed
database (make eco-rtm_channel), and then narrows the spread of the 136
wires pin by pin: the launch register and the port buffer of each pin
keep SLVT or take LVT or RVT, the flavour that leaves that pin the most
slack on both sides at SS, TT and FF. A flavour keeps its cell's
footprint and pins, so no wire changes. The scan times the routed
database with its extracted parasitics read back into the timer, one
corner a session (flow/rtm_channel/window_scan.tcl). Until the release
run it extracted them without reading them back, so it timed ideal wires:
on run p2 it read +4.2 ps for the pair that it chose (BUFx16f and
HB2xp67), where sign-off read -10.0 ps. On the release run the scan reads
sign-off's figure on the same path to 0.1 ps; it chose BUFx16f and
HB3xp67 and slower flavours on 87 pins, and sign-off reads the window
met at TT and FF and missed by 1.6 ps at SS (runs/release.rst). A
flavour moves a pin by 3 to 9 ps at SS, while the earliest pins have only
about 6 ps between the two sides of the window there, which is what is
left of the miss.

With four leaves of 34 wires, run m8's window tables at SS put the pins of
one leaf 6 to 8 ps apart: earliest next to the leaf buffer and latest at
the far end of its net. With eight leaves of 17 (run pw) they lie within
2 to 3 ps, and each pin has 5.5 to 7.6 ps between the two sides of its
window at SS instead of 4.5 to 6.9; the leaves nearest the root then put
their pins up to 6 ps earlier than the outer ones. The scan therefore
also times each leaf in the slower flavours, and the ECO gives each leaf
the flavour that leaves its worst pin the most slack before it chooses
the pins' flavours. On run pw2 it slowed leaves 3, 4 and 5 to LVT, and
sign-off read the window met at every corner, by +1.1 ps on the setup
side and +0.6 ps on the hold side at SS (runs/partition-window-pw.rst).

The partition's ECO also cuts each clock leaf whose registers spread over
more than 50 um into runs, with the top's procedure. Run m11's leaf 20 of
the gated tree clocked 40 FIFO read registers over 74.7 um, whose far pins
read 65.4 ps of clock slew at TT against 60.

The inverter that synthesis puts after each register's QN is moved ahead
of its D input, which takes one gate off every launch arc. Where a launch
register also drives the next register of its scan chain, that load is
moved behind a small tap buffer, so that every QN sees the same load. The
spine's cells and nets are marked do-not-touch, and the flow's own
constraints leave the window to the spine, since the flow's session holds
both corners and gives the forwarded clock the fast corner's latency at
the slow one. The window is timed one corner at a time with the
functional constraints, and the cells of the forwarded-clock branch were
chosen that way (runs/clock-trees.rst).

The launch registers are clocked ahead of the rest of the partition's
core_clk registers, by 40 to 60 ps at SS in run p2. This is the price of
launch arcs near 200 ps, and it falls on the paths into the launch
registers, which come from the lane map and shift muxes, and on the scan
steps out of them, which take hold buffers behind the tap buffers.

Receive tree
------------

The receive clock mux (u_rx_clock_mux) is placed beside the rx_fwd_clk
pin, and the tree builder makes the receive tree from its output over the
capture, deskew and FIFO write registers.
