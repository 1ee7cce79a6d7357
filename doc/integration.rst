Bombazine-RTM chip integration
==============================

The chip places 24 copies of the block. Each copy is rtm_top with its four
rtm_channel partitions hardened inside, and each faces a copy of itself
turned by 180 degrees across a stitch line. The two copies of a pair
exchange flits over four channels of 137 straight M5 wires in each
direction, 136 data wires and a forwarded clock. Towards the rest of the
chip the block has a router port on its inner (north) edge, an AHB-Lite
slave and the scan ports on its west edge, and supply pins on M7. Ports and
registers are given in the Bombazine-RTM interface page.

Placing the block
-----------------

The stitch line runs along the block's south (outer) edge, where every
stitch pin sits on M5. M5 runs vertically on a 0.048 um pitch with its
first track at 0.012 um. You place the turned copy with the same x origin
as the block and orientation S, so that its south edge faces the block's
south edge across the stitch line. The turn takes a pin at x to W - x,
where W is the die width. The RX pins of the block are the mirror images
of its TX pins about the centre line, so TX channel c wire k of one copy
lands on RX channel 3 - c wire k of the other, and each pair is joined by
a straight M5 wire across the stitch line.

The rules below keep every stitch pin on a track of both copies. The
first three are met inside the block. The 6:1 outline now being built
(about 654.6 x 109.1 um) has to meet them too, so its coordinates are left
out here.

=============================================== ===============================================
Rule                                            Reason
=============================================== ===============================================
Die width an odd multiple of 0.024 um           A track at x maps to a track at W - x.
Partition width and the channels between        The partition row is centred, so partition c
partitions odd multiples of 0.024 um            mirrors partition 3 - c wire by wire.
Partition origins on the 0.048 um grid          The partitions' M5 pins stay on the block's
                                                tracks.
Block and turned copy at origins on the         The block's M4 and M5 tracks, at 0.012 um plus
0.048 um grid, with the same x                  multiples of 0.048 um, coincide with the chip's.
Die height an odd multiple of 0.024 um          The west-edge M4 pins land on the chip's M4
                                                tracks after the turn as well.
=============================================== ===============================================

The die of the 6:1 outline is 654.648 x 109.08 um, 27,277 and 4,545 times
0.024 um, so it meets both rules. The first floorplan's die height
(126.9 um, run t5) did not, and on the turned copy its west-edge M4 pins
lay 0.012 um off the chip's M4 tracks. ``make
measure-pins`` checks the stitch pins of a routed top against its own
turned image and passed on run t5 with 137 of 137 pins mated in every
channel (commit 75fb89a). The abstract blocks every layer from M1 to M7
over the whole block, so you route over it on M8 and M9 only.

Power
-----

The block's grid ends in M7 straps, 0.544 um wide at a 5.4 um pitch, and
these straps are the VDD and VSS pins of its abstract. The grid was
designed and signed off fed over every one of these pins, as if the chip's
grid above M7 held each of them at the supply. The static drop limit of 3%
is split as 1.5% inside a partition, fed at the vias of the top's M6 grid
on the partition's M5 straps, and 1.5% at the top, fed at the M7 pins. The
drop from the bumps down to the M7 pins is the chip's own and is not part
of the block's 3%.

You should land the chip's grid on every M7 strap of both rails, and
densely along each strap. Fed instead at 21 single points standing for
bumps 50 um apart, one on an M7 strap each, the top of run t3 dropped
17.2% on VDD and 14.7% on VSS, because the current of each 50 um square
then enters one 0.544 um strap at one point (Top: whole sign-off of run
t3, power grid and test ports, Static IR drop). The figures of run t5 are
in the last table.

Clocks
------

=========== ================== ============== =================================================
Clock       Port               Frequency      Source
=========== ================== ============== =================================================
core_clk    core_clk, middle   1.0625 GHz     The chip's core clock, from the same reference
            of the north edge  (941.2 ps)     for both copies of a pair
rx_fwd_clk  rx_fwd_clk[c],     1.0625 GHz     tx_fwd_clk[3 - c] of the turned copy, across the
            south edge                        stitch line
fabric_clk  fabric_clk, west   500 MHz        The chip's AHB fabric, unrelated to core_clk
            edge               (2.0 ns)
scan_clk    scan_clk, west     100 MHz        The tester, in scan mode only
            edge               (10 ns)
=========== ================== ============== =================================================

The two copies of a pair must run at exactly the same frequency, so their
core clocks have to come from one reference. Each rx_fwd_clk is then
mesochronous with the block's own core_clk, at an unknown phase that may
wander. The 8-entry receive FIFOs absorb the wander, and a FIFO that runs
out of range raises its flag and takes the link through training. A
frequency offset is outside the design.

The router and AHB budgets count from the mean clock arrival at the
block's registers, not from the pin. At SS in run t5 the block's core_clk
registers are clocked 315 to 504 ps after the pin (Bombazine-RTM
measurements, Skew of runs t5 and r4e), and sign-off put the mean of the
port registers at 414 ps. Your clock tree must deliver core_clk to the pin that much ahead
of the router's registers, so that both ends of a router port are clocked
together. The same holds for fabric_clk and the AHB fabric.

tx_fwd_clk[3:0] are outputs. Each is the inverted gated core_clk and leaves
with its channel's data, so you wire it across the stitch line like a data
wire.

Stitch wires
~~~~~~~~~~~~

The 136 data wires and the forwarded clock of a TX channel leave the pins
within 25 ps of the falling edge of tx_fwd_clk, which sign-off checks at
every corner (Bombazine-RTM specification, Port budgets). The turned copy
captures on the rising edge of its rx_fwd_clk, half a period later, and
needs its data stable for 320 ps either side of that edge at its pins.
That leaves 470.6 - 25 - 320 = 125.6 ps on each side for the wires across
the stitch line. The margin has to hold the skew between the 137 wires of
a channel and any departure of the forwarded clock from a 50% duty cycle.
The block checks neither.

Port budgets
------------

Every input is timed as driven by a BUFx4_ASAP7_75t_R, and every output
drives 4 fF. A budget is the time that the chip may use outside the block.
Stitch budgets count at the pins. The others count from the mean clock
arrival at the block's registers.

=================================== ====== ======================================= ===========
Ports                               Mode   Budget outside the block                Clock
=================================== ====== ======================================= ===========
stitch_tx<c>_data                   func   within 25 ps of the falling edge of     tx_fwd_clk
                                           tx_fwd_clk[c], either way
stitch_rx<c>_data                   func   stable from 320 ps before to 320 ps     rx_fwd_clk
                                           after the rising edge of rx_fwd_clk[c]
flit_in_data, flit_in_valid,        func   inputs at most 425 ps, at least 0 ps    core_clk
flit_out_credit, core_rst_n
flit_out_data, flit_out_valid,      func   outputs at most 425 ps, at least 0 ps   core_clk
flit_in_credit
ahb_* inputs and outputs            func   at most 800 ps, at least 0 ps           fabric_clk
scan_in                             func   at most 100 ps, at least 0 ps           core_clk
scan_out                            func   at most 20 ps, at least 0 ps            core_clk
every port                          shift  at most 4 ns, at least 0 ps             scan_clk
=================================== ====== ======================================= ===========

In functional mode scan_mode and scan_en must be held at 0. The scan
inputs carry no data then, and their short budget only keeps the wires to
the far partitions' scan pins timed. Nothing may read scan_out in
functional mode, so it has only 20 ps outside the block there, for the
chip's wire to its scan pads: the wires from the east partitions' scan_out
pins to the west edge take the rest of the cycle. The hand-off constraints of both
modes state these budgets for the block's own netlist.

Reset
-----

core_rst_n is active low. You may assert it at any time and must release
it synchronously to core_clk, since it is timed like a router input.
Inside, it passes a pipeline of three registers, and every register of the
block has a synchronous reset, so core_clk must run while core_rst_n is
low. Hold it low for at least 2 core_clk cycles. The testbench holds it low
for 12 core_clk cycles at start-up and for 20 cycles in a reset pulse. The same
reset must clear the router's end of both flit ports, because after reset
the router holds no flit_in credit and the block holds no flit_out credit.
The first flit_in_credit pulse comes in cycle 4, counted from the first
edge that samples core_rst_n high (Bombazine-RTM interface, Reset).

ahb_hresetn is active low, asserted at any time and released synchronously
to fabric_clk, as AMBA requires. The block has no release synchronizer, so
you must release it from a fabric_clk register, with fabric_clk running.

The two resets are independent. The testbench releases ahb_hresetn first
and then core_rst_n. After a core reset the fabric side sends every setting
again, and training starts only once that replay has ended. A core reset
alone takes the link down, and the turned copy sees a link failure and
retrains. An AHB reset alone leaves the link running on the settings
already applied. Training also waits for each partition's receive side to
leave reset, which needs the turned copy's forwarded clock, so a partner
whose forwarded clock is stopped keeps its channels down.

Scan test
---------

The block has 20 scan chains from scan_in[19:0] to scan_out[19:0]. Chains
4c to 4c + 3 pass through the four chains of partition c, and chains 16 to
19 hold the top's own flip-flops. Every scan flip-flop is an SDFH cell,
whose only output is QN, so each stage inverts. A chain with an odd count
of inversions delivers its bits inverted at scan_out. Lock-up latches
(DLLx1) sit where a chain passes from one clock tree to another.

================================ ============ =====================
Chains                           Flip-flops   At scan_out
================================ ============ =====================
0, 4, 8, 12                      563          inverted
1, 5, 9, 13                      562          as shifted in
2, 3, 6, 7, 10, 11, 14, 15       1,868        as shifted in
16, 18                           1,670        as shifted in
17, 19                           1,669        inverted
================================ ============ =====================

For shift you hold scan_mode and scan_en at 1 and clock scan_clk at up to
100 MHz. scan_mode makes the root muxes pass scan_clk to the core and
fabric trees. The partitions' receive muxes then take scan_clk from their
core_clk pins, so one clock runs every tree, and every clock gate is
forced on. For capture you take scan_en to 0 and keep scan_mode at 1. The
stitch ports are timed in shift mode against scan_clk like every other
port, so a capture across the stitch line needs both copies of a pair on
one scan_clk. Inside each partition the stitch ports carry a budget of
their own in shift mode, 75 ps after the partition's core_clk pin on both
sides (Bombazine-RTM specification, Stitch ports in shift mode): the TX
wires leave no earlier and the RX inputs are timed as arriving then, which
times that capture when both copies' partitions take scan_clk within the
8 ps hold uncertainty. The partition's flow of commit 728898c meets it
(run pw2); the block-level figures in this guide are from earlier runs.

The table comes from ``make sim-scan-rtm_top RUN=t5 CHANNEL_RUN=r4e``
(commit 75fb89a), which shifted random bits through all 20 chains of the
final netlists with scan_mode and scan_en at 1 and every other input at 0.
Capture has not been simulated, and no test patterns exist. Shift-mode timing is still
open at both levels (see the last section).

Hand-off views
--------------

You make the views from a routed top and its partition run:

.. code-block:: sh

   make handoff RUN=signoff CHANNEL_RUN=signoff NUM_CORES=3

The views go to ``build/handoff/<run>`` (``HANDOFF_DIR``). The abstract
checks and the OpenSTA sessions of the comparison are stopped after
``HANDOFF_TIMEOUT`` seconds (1800 by default). The runs are only read. Each timing view is written in a flow folder of the hand-off's
own, from the routed database linked there. The target stops at the first
step that fails and ends with ``make handoff: PASS`` once every check has
passed.

=============== ======================================== ==================================================
View            Files                                    Made from
=============== ======================================== ==================================================
Layout          ``gds/rtm_top.gds``,                     The final GDS of each level. The top's holds the
                ``gds/rtm_channel.gds``                  four partitions merged.
Abstract        ``lef/rtm_top.lef``,                     write_abstract_lef -bloat_occupied_layers on the
                ``lef/rtm_channel.lef``                  final database
Timing          ``lib/<level>_slow.lib``, ``_typical``,  write_timing_model on the final database and its
                ``_fast``                                SPEF, one corner a session
Netlist         ``netlist/<level>.v``                    The final netlist
Parasitics      ``spef/<level>.spef``                    The flow's extraction, valid at every corner
Constraints     ``sdc/<level>_func.sdc``,                Each mode's constraints, resolved on the routed
                ``sdc/<level>_shift.sdc``                level at SS
Manifest        ``manifest.json``                        Size and sha256 of every view, the runs, the
                                                         commit and whether the checkout had changes
=============== ======================================== ==================================================

Both abstracts use -bloat_occupied_layers, as the partition's abstract for
the top does. Every layer that holds a shape becomes one obstruction over
the whole block (M1 to M7 at the top, M1 to M5 in the partition). The
top's supply pins are on M7 and the partition's on M5. The abstracts carry
no antenna values.

The timing views are written from constraints that hold only the clocks
and the functional mode (``sdc/<level>/views.sdc``). They have no driving
cell, because write_timing_model counts a clock port's driving cell into
every arc, and no generated clock on tx_fwd_clk, which would take the path
from core_clk out of the view. Each corner is a session of its own,
because with several corners loaded the fast view gets the slow
clock-to-output. write_timing_model writes each forwarded clock as a
rising and a falling edge arc, and the falling one comes out negative. The
partition's views script rewrites it as one negative unate arc from
core_clk with the rising edge arc's delay to a falling output, and the
block's script calls the same procedure for tx_fwd_clk[0] to [3]. Every
delay table of the views is indexed by output load alone, and every
constraint is a single value.

ASAP7 has one extraction rule file, holding one corner model, and one set
of layer RC values, so the flow's SPEF serves SS, TT and FF alike and is
handed off once per level. The first step fails if the rule file holds
more than one corner model.

The constraints are read on the routed level with its SPEF at SS and
written out by write_sdc. Each router, AHB and scan budget then names the
register whose clock arrival it counts from (``-reference_pin``), and the
files need nothing else. They contain the drivers, loads, derates and
crossings of the project's own constraints.

Checks
~~~~~~

Each abstract is read back in a fresh OpenROAD session with the
platform's technology LEF. The check fails unless the file ends with
``END LIBRARY`` and reads without error, holds the level as a BLOCK of the
routed die's size, has exactly one pin of the right direction for each
port bit of the netlist, signal pins only on M5 (partition) or M4 and M5
(top), VDD and VSS on the supply layer alone, and an obstruction on every
routing layer up to it. It was seen to fail on a partition LEF cut in half
(``does not end with END LIBRARY, so it is cut short``), on the same file
with ``END LIBRARY`` added (``ODB-0292``), and on a top LEF without the
flit_in_valid pin (``port flit_in_valid has no pin``).

Each timing view is compared with flat timing of the routed netlists with
their SPEF in OpenSTA at the same corner, with the views' constraints, no
driving cell and 4 fF on every output (``HANDOFF_LOAD``). For a few ports
of each group the comparison takes the Liberty arc at that load and the
latest and earliest path at the port, prints a table and fails if any
figure is missing. For an input the flat figure is the setup or hold time
that gives the same slack as the view. It was seen to fail on a partition
view without the forwarded clock's arc (4 figures ``MISSING``) and on a
top view cut in half (``timing() is not closed``). The manifest step fails
if any view is missing or empty.

Timing views against flat timing
--------------------------------

The differences below are the view's figure less the flat figure of the
latest path, in ps. A negative difference on an output means that the
view gives the output earlier than flat timing does. On an input it means
that the view asks for less setup or hold time.

=========== ============= ========== ========== ==========
Level       Group         SS         TT         FF
=========== ============= ========== ========== ==========
rtm_channel stitch TX     -0.3       -0.3       -0.3
rtm_channel stitch RX     0.0        0.0        0.0
rtm_channel inner edge    0.0 to     0.0 to     0.0 to
                          -8.0       -6.0       -4.7
rtm_top     stitch TX     -4.5 to    -2.9 to    -2.3 to
                          -4.8       -3.1       -2.4
rtm_top     stitch RX     -2.8 to    -1.9 to    -1.4 to
                          +2.2       +1.5       +0.9
rtm_top     router        0.0 to     0.0 to     0.0 to
                          -3.6       -2.5       -2.0
rtm_top     AHB           0.0 to     0.0 to     0.0 to
                          -11.5      -9.7       -8.6
=========== ============= ========== ========== ==========

The input constraints of the router, AHB and inner-edge ports and of the
partition's stitch RX ports agree within 0.1 ps, and the partition's stitch
TX arcs read 0.3 ps early at every corner. At the top the stitch TX arcs
read 4.5 to 4.8 ps early at SS, but the offset is the same
on the data wires and on the forwarded clock, so the window (data less
forwarded clock) agrees within 0.1 ps at every corner. The stitch RX
setup times read up to 2.8 ps short and the hold times up to 2.2 ps long.
Both fit the partition's view inside the top's. Its tables are indexed by
output load alone, so the slew of core_clk and rx_fwd_clk at the partition
pins does not reach them. Output arcs of top logic read up to 3.6 ps early
on the router ports and up to 11.5 ps early on the AHB ports at SS.

Each view of the partition states a transition budget on every data
input: 80 ps, as the pin's max_transition. A view gives each input arc one
value, so the slow and typical views are written at 80 ps, which gives the
longest setup arcs, and the fast view at 0 ps, which gives the longest hold
arcs; an arc holds only while the pin's transition stays inside the
budget. The top's repair steps buffer every wire into a partition to it,
and ``make measure-timing`` fails on a partition input pin over it, since
sign-off does not judge a macro pin's transition. Before the budget, run
e3's top reached the partitions' inputs with up to 1.5 ns at SS (580 pins
over 80 ps). Hold at SS through the slow view can read more than flat
timing on a pin driven faster than the budget: on the views of run m2's
partition, core_rst_n's hold arc at SS is 2.7 ps at 80 ps and 15.0 ps at
0 ps.

A view holds one arc per output edge, the latest path. The earliest path
can be much shorter. At SS the stitch TX data leave about 19 ps earlier
than the view says, the router outputs 23 to 29 ps earlier, and the AHB
read data up to 669 ps earlier (ahb_hrdata[0] at 492.9 ps against
1,161.9 ps in the view). Hold at the chip's end of the router and AHB
outputs therefore cannot be judged through the view. Time it with the
netlist and SPEF, or allow for the earliest figures of the comparison
table (``reports/liberty_compare.txt``).

The comparison was first run with ``make handoff RUN=t5 CHANNEL_RUN=r4e``,
then with ``make handoff RUN=t6 CHANNEL_RUN=p2``, which passed, and on the
release runs with ``make handoff RUN=signoff CHANNEL_RUN=signoff``
(which passed), and on run e3, the top after its ECO, with ``make handoff
RUN=e3 CHANNEL_RUN=signoff`` (which passed, with the same partition rows);
its table is
``build/handoff/signoff/reports/liberty_compare.txt``. On the release run
the partition's stitch TX arcs of the compared pins are 159.6 to 160.8 ps
at SS (161.2 ps flat for tx_fwd_clk; run p2 had 155.8 to 161.2 ps), and
the views match flat timing within 0.4 ps on them.

What the block does not check
-----------------------------

* The wires across the stitch line. Their skew, length and the duty cycle
  of the forwarded clock share the 125.6 ps margin derived above.
* The drop from the bumps to the M7 pins. The block's 3% starts at those
  pins.
* A frequency offset between the core clocks of a pair, which is outside
  the design.
* Hold through the timing views on outputs whose earliest path is much
  shorter than the latest (see above).
* Shift mode through the views, which are written in functional mode. In
  the partition's view rx_fwd_clk clocks the capture registers, which in
  shift mode run on core_clk. Time shift mode flat with both netlists.
* Scan capture, test patterns and antenna rules on nets into the block's
  pins.
* The SRAM macros, which have a typical view only and are timed at every
  corner with a 10% derate.

Figures of the release runs
---------------------------

These figures are those of the release runs: the routed top of
build/rtm_top/signoff with the partition of build/rtm_channel/signoff, on
the 6:1 outline (runs/release.rst).

=================================== ===================================== ==================================
Figure                              Value                                 Run
=================================== ===================================== ==================================
Die                                 654.648 x 109.08 um                   rtm_top/signoff
Partition                           152.184 x 53.46 um, 2.016 um from     rtm_channel/signoff,
                                    the outer edge, 11.976 um channels    rtm_top/signoff
core_clk pin                        x = 327.324 um on the north edge, M5  rtm_top/signoff
Supply pins                         121 M7 shapes for each of VDD and VSS sign-off of rtm_top/signoff
core_clk insertion at SS            up to 461.0 ps to the top's           ``make measure-clocks``
                                    registers, 392.2 to 412.1 ps to the
                                    partitions'
Regional gates at SS                partitions 229.3 to 247.3 ps, flit    ``make measure-clocks``
                                    paths 57.3 ps
Static drop over the M7 pins        top VDD 1.36%, VSS 1.90%,             sign-off of both levels
                                    partition 0.51%
Power in the workload window        238.0 mW a block                      sign-off of rtm_top/signoff
Stitch TX window, top               met on both sides at SS, TT and FF    sign-off of rtm_top/signoff
Stitch TX window, partition         setup side -1.6 ps at SS, met at TT   sign-off of rtm_channel/signoff
                                    and FF
Top slack, functional               setup -37.3 ps at SS, hold -25.1 ps   sign-off of rtm_top/signoff
                                    at FF
Top hold, shift                     -158.7 ps at SS, -75.7 ps at FF       sign-off of rtm_top/signoff
Partition hold, shift               -54.8 ps at SS, stitch outputs        sign-off of rtm_channel/signoff
                                    -75.8 ps
=================================== ===================================== ==================================
