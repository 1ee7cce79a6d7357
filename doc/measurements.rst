Bombazine-RTM measurements
==========================

Bombazine-RTM is built as one channel partition, hardened once and placed
four times under the top. Sign-off judges each level on its own, with the
partition as a Liberty view at the top, and does not look at the clock tree
across the levels, the threshold mix or the stitch pins against the
partner. The block still has targets for all of these, so the project
measures them with its own scripts on the final layout. Each script reads the final databases, netlists and
SPEF of a run, prints a table, and ends with a nonzero exit and a ``FAIL``
line on every miss and on anything it cannot read: a missing file or tool, a
SPEF that leaves a loaded net bare, a constraint that the timer drops, a
crash or a time-out.

================================ ====================================== ======================
Measurement                      Limit                                  Make target
================================ ====================================== ======================
core_clk insertion delay         at most 595 ps at every flip-flop      ``measure-clocks``
core_clk skew                    80 ps in a partition, 100 ps in the
                                 block, over every core_clk register
Regional gate arrival            within 250 ps of the core_clk port
Gated share                      at least 90% of core_clk flip-flops
rx_fwd_clk insertion and skew    350 ps and 80 ps over the 136 capture
                                 registers of each partition
Flat timing                      no negative setup or hold slack, both  ``measure-timing``
                                 modes, both corners
SLVT share                       at most 25% of standard cells, at each ``measure-slvt``
                                 level and for the block
Stitch pin mating                every TX pin on the RX pin of its wire ``measure-pins``
                                 on the turned die
Stitch TX window of the placed   every data pin within 25 ps of its     ``measure-window-
top                              forwarded clock, both corners          placed``
================================ ====================================== ======================

The clock limits are the block's clock tree targets and hold at both
corners. The SLVT limit is the block's threshold target, since RVT is the
main threshold and LVT and SLVT cells are swapped in only where paths need
them. The mating rule comes from the stitch line. The partner is this block
turned by 180 degrees, so TX channel c of one side faces RX channel 3 - c of
the other (Bombazine-RTM interface, Stitch wires), wire k on wire k, and
every pin must stay on an M5 track after the turn (Bombazine-RTM floorplan,
Track grid).

Running the measurements
------------------------

You run the measurements from the repository root once both levels have
finished, with the run names of the top and of the partition:

.. code-block:: sh

   make measure RUN=main CHANNEL_RUN=main
   make measure-clocks RUN=main CHANNEL_RUN=main

``make measure`` runs all four targets to their end and fails if any of them
failed. Logs go to ``build/measure/<run>`` (``MEASURE_DIR``). Each OpenSTA or
OpenROAD session is stopped after ``MEASURE_TIMEOUT`` seconds (1800 by
default), and the flat timing runs ``NUM_CORES`` sessions at a time, each on
one thread.

The targets read only final data: ``6_final.odb``, ``6_final.v`` and
``6_final.spef`` of each level, and for the comparison in the flat timing
the partition's ``rtm_channel_slow.lib`` and ``rtm_channel_fast.lib``. The
SPEF is the one that the flow's final step extracts with OpenRCX and the
platform's rules. ASAP7 has one set of rules, so the same SPEF serves both
corners. The cell libraries are those of the flow for each corner (slow or
fast views of the RVT, LVT and SLVT cells), and the SRAM macros keep their
typical view at both corners, so every figure on an SRAM path is an
estimate.

``make measure-clocks-rtm_channel CHANNEL_RUN=main`` gives the clock figures
of the routed partition alone, before the top is routed. Its insertion and
gate arrival count from the partition's core_clk pin, so they are lower
bounds of the block's figures, and its skew and capture figures are the
partition's own.

Clock tree
----------

``scripts/measure/clock_tree.tcl`` links the top's netlist with the
partition's netlist for each of the four instances, reads the top's SPEF and
the partition's SPEF once for each instance (``read_spef -path``), reads
``sdc/rtm_top/func.sdc`` and propagates every clock. Each corner is read in
a session of its own, slow first. Shift mode has no clock targets and is not
measured.

Every figure is the late arrival of the rising clock edge, with the 5% late
derate of the constraints, counted from the arrival at the clock's port:

* A core_clk register is any edge-triggered register that core_clk
  reaches. The launch spines' registers count like any other.
* Insertion is the latest arrival in each partition and among the top's own
  registers.
* Skew is the latest minus the earliest arrival over all core_clk registers
  of a partition, and over all core_clk registers of the block.
* The clock pins of the 16 SRAM macros (wclk and rclk) are core_clk sinks
  but not registers. Their arrivals are printed on a line of their own and
  have no limit.
* The regional gates are found by their cell (ICGx), and there must be
  exactly six: one in each partition and the top's TX and RX flit-path
  gates. Gate arrival is taken at the gate's clock pin.
* A register counts as gated when its clock path passes the output of one
  of the six gates.
* The capture registers are the 136 registers under ``u_capture`` in each
  partition, and their insertion and skew are counted from the top's
  ``rx_fwd_clk[c]`` port.

The skew is this spread of arrivals, and not the output of
``report_clock_skew``. That command looks only at register pairs that share
a path, so it never compares two partitions, and it adds the clock
uncertainty and takes the enable register of a clock gate and the gate as a
launch and capture pair. Early and late arrivals are not mixed either,
because the 5% derates alone would then add about 10% of the insertion to
every skew.

Note that the 90% gated share is counted over every core_clk register of
the block, partitions included. The ungated rest is mostly the landing
register, training, clock control and the core-side copies of the register
settings and status.

For each partition, the top's own registers, the block and the SRAM clock
pins, the script prints the number of registers, how many of them are on a
launch spine, the earliest and latest arrival, the spread and the names of
the earliest and latest register.

Register count
~~~~~~~~~~~~~~

The skew is only as good as the set of registers that it spans, so the
script counts the core_clk registers twice and fails on any difference.
The figures are taken over the registers with a core_clk arrival. The
netlist's total comes from the timer's clock network, which marks every
register clock pin that core_clk reaches under the functional case
analysis, without timing a path. ``all_registers -clock core_clk`` is not
used for the total, because it passes the scan input of each receive clock
mux and would count every receive register as well. The two counts must
agree for each partition, for the top and for the block, and so must the
counts of SRAM clock pins. A register that no clock reaches fails the
session too.

Each group below must also be found, and a partition must have exactly 136
launch registers. A group is found by the clock path of its registers, or
by name where the path does not tell it apart.

========================== ============================================= ===============
Group                      Register                                      Count, t5 + r4e
========================== ============================================= ===============
Partition tree             clocked through the partition's gate, off     977 each
                           the spine
Launch spine               clocked through tx_spine_leaf_0 to 3          136 each
Partition ungated          no gate on the clock path                     12 each
Partition synchronizers    named ``*_sync.stage[n]``                     16 each
TX flit path               clocked through the top's TX flit-path gate   1,709
RX flit path               clocked through the top's RX flit-path gate   3,261
Ungated tap                clocked through clk_ungated                   913
Clock control              under u_clock_ctrl                            110
Top synchronizers          named ``*_sync.stage[n]``                     4
========================== ============================================= ===============

The partition groups are counted in every partition. The synchronizer and
clock control groups overlap the others. A miss prints a line such as
``FAIL: slow: count: ...`` and ends the session with a nonzero exit after
the table.

To try the check on a bad input, set ``RTM_SKEW_EXCLUDE`` to a pattern of
register clock pins. The matching registers are left out of the figures,
so the count no longer agrees. With the launch registers left out, as the
figures used to be taken, the partition of run r4e failed at both corners
(``make measure-clocks-rtm_channel CHANNEL_RUN=r4e
RTM_SKEW_EXCLUDE='u_tx_shift.wires*'``)::

   clock_tree: RTM_SKEW_EXCLUDE (u_tx_shift.wires*) leaves out 136 core_clk registers
   clock_tree: rtm_channel: 989 registers, tree 977, spine 0, ungated 12, synchronizer 16
   FAIL: slow: count: rtm_channel: 989 core_clk registers measured, the netlist holds 1125
   FAIL: slow: count: rtm_channel: no core_clk register in the spine group
   FAIL: slow: count: rtm_channel: 0 launch spine registers, not 136
   clock_tree: FAIL at the slow corner, 0 figures out of limit, 4 count errors

Skew of runs t5 and r4e
~~~~~~~~~~~~~~~~~~~~~~~

The figures below come from ``make measure-clocks RUN=t5 CHANNEL_RUN=r4e``
on the routed netlists and SPEF of both runs. The first column is the same
target's output before the launch registers were counted. It took the
partition skew over the tree's registers and gave the spine apart, so the
544 launch registers were missing from both skews. Both skews now fail at
both corners.

================================= ============= ============= ===========
Figure                            Earlier, SS   SS            FF
================================= ============= ============= ===========
Registers in the block            9,839         10,383        10,383
Skew in a partition (limit 80)    47.0 ps       152.3 to      121.6 to
                                                152.4 ps      121.7 ps
Skew in the block (limit 100)     113.0 ps      188.8 ps      133.7 ps
Earliest partition register       \-            315.4 ps      234.7 ps
Latest partition register         \-            479.7 ps      368.4 ps
Top's own registers               \-            391.1 to      256.8 to
                                                504.1 ps      357.8 ps
SRAM clock pins (32, no limit)    \-            362.9 to      244.7 to
                                                416.5 ps      297.2 ps
================================= ============= ============= ===========

In every partition the earliest register is a launch register
(``u_tx_shift.wires[54]``) and the latest is ``u_fifo.underflow`` of the
gated tree. The block's spread runs from the launch spine of partition 1
to ``u_training.fifo_flag_seen[3]`` on the ungated tap at SS, and to the
FIFO of partition 2 at FF. The partition of run r4e alone
(``make measure-clocks-rtm_channel CHANNEL_RUN=r4e``) spreads over 152.2 ps
at SS (112.0 to 264.1 ps from its core_clk pin) and 121.5 ps at FF, so the
spread is set inside the partition.

Flat timing
-----------

``scripts/measure/flat_timing.tcl`` times the same flat design in OpenSTA
in each mode (``func.sdc`` and ``shift.sdc`` of rtm_top) at each corner, one
session each, and reports the worst setup and hold slack, the total negative
slack, the number of failing endpoints, the five worst endpoints of each path
group and the worst path in full. A negative slack fails. Beside each flat
session it times the top through the partition's Liberty view of that
corner, with the top's SPEF alone, and prints both in one table. The view
figures are for comparison only, since sign-off judges that timing.

The constraints source ``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``,
which counts the port budgets from the register nearest the mean clock
arrival. The script sets ``clock_tree_built`` before reading them, as the
clock tree step of the flow does, so that the mean is taken with the tree.
Flat, the mean also counts the partitions' registers, and in OpenSTA the
helper counts the SRAM clock pins, which it leaves out in OpenROAD. The
reference register of the top's port budgets can therefore differ slightly
from the one that sign-off chooses.

Flat, the partition pins are no endpoints, so OpenSTA drops the top's
``set_max_delay`` to the quasi-static inputs ``cfg_count_index`` and
``cfg_force_bad``. The script gives that bound again as two periods through
those pins into the receive clocks, which is the bound that both levels
state for the whole path. Any other warning while the constraints are read
fails the session.

The shift mode through the views is printed as well, but the views are
written in functional mode and cannot show the partition's receive clock
taking scan_clk, so only the flat figure judges shift mode.

SLVT share
----------

``scripts/measure/slvt_share.tcl`` reads both final databases and sorts
every standard cell by the threshold in its name (``_R``, ``_L``, ``_SL``).
Well taps, fill and decap cells, and any other cell with supply pins only,
are physical-only and are not counted. Tie cells are counted. The SRAMs and
the partitions are macros at the top, and the block figure adds four copies
of the partition to the top.

Stitch pin mating
-----------------

``scripts/measure/pin_mating.tcl`` reads the top's final database and turns
the die by 180 degrees about the middle of its south (stitch) edge, which
maps x to the die width minus x. For every TX pin (``stitch_tx<c>_data[k]``
and ``tx_fwd_clk[c]``) it checks that the pin has one shape on the stitch
edge, on M5, with its centre on an M5 track of this die and of the turned
die, and that it covers exactly the turned shape of
``stitch_rx<3-c>_data[k]`` (or ``rx_fwd_clk[3-c]``) on the same layer and
with the same width. The partner is the same die, so the partner's TX pins
then land on this die's RX pins as well.

Stitch TX window of the placed top
----------------------------------

``scripts/measure/placed_window.tcl`` times the top before routing, as a
placed figure: the database of the clock step (``WINDOW_STAGE``, 4_cts by
default; before the clock step the partitions' core_clk pins hang
unbuffered on the root, and the views' arcs would be read at that net's
slew), with the functional constraints, propagated clocks, the
placement's wire estimate and the partition's timing view. Each corner is
a session of its own, because with both corners loaded the forwarded
clocks take the fast corner's latency at the slow one. For each of the
544 stitch TX data pins it takes the worst setup and hold path against the
pin's forwarded clock, prints the worst of each side and the number of
pins that miss, and fails on a miss, on a pin without a constrained path,
on a count other than 544, or on a missing database. It was seen to fail
on a missing database (``WINDOW_STAGE=3_place_missing``: ``FAIL: placed
window: ... not found``, exit status 2).

Floorplan check
---------------

``scripts/check_floorplan.tcl`` holds a placed database (or DEF) to the
outline of its level and exits nonzero on any miss. CI runs it on the
partition after global placement (``make ci-place``). You run it on either
level with ``make check-rtm_channel`` or ``make check-rtm_top``, on
3_place.odb of ``RUN`` by default, or on another stage with
``CHECK_STAGE`` or another file with ``CHECK_DESIGN``. Every size is read
from the database, and only the targets in the table below are written in
the script.

======================================= =========== ==========================
Check                                   Level       Limit
======================================= =========== ==========================
Die aspect ratio, width over height     rtm_top     6 : 1 within 5% (5.7 to
                                                    6.3)
Utilization                             rtm_channel 52% within 2 points (50%
                                                    to 54%)
Density of each half of the core        rtm_channel at most 58%
Channel between partitions              rtm_top     11.976 um
Die width                               both        odd multiple of 0.024 um,
                                                    origin at 0, 0
Partition origins                       rtm_top     on the 0.048 um grid,
                                                    mirrored about the centre
======================================= =========== ==========================

The check also prints the partition's aspect ratio, its core and cell
areas, and at the top the size of the partition and the x of each
partition's origin. The pins, SRAMs, keep-outs, scan chains and flow
settings are checked as described in Bombazine-RTM floorplan, Checks.

Utilization
~~~~~~~~~~~

Utilization is the area of the logic cells divided by the area of the
core. A logic cell is any standard cell that is not physical-only. A cell
is physical-only when its LEF class is CORE_WELLTAP, CORE_SPACER,
CORE_ANTENNACELL or one of the ENDCAP classes, or when it has supply pins
only. In ASAP7 these are the well taps (TAPCELL), the decaps (DECAP) and
the fillers (FILLER). Tie cells, clock tree cells and repair buffers are
logic cells. The cell area is the LEF size of each cell, and the core is
the core rectangle of the database, which is snapped to whole sites and
can be slightly narrower than ``CORE_AREA`` in the flow settings. The
partition holds no macros, and the check fails if it finds one. The half
densities use the same cells, and so does the SLVT share, so a floorplan
can be sized on exactly these figures.

Because the filler and decap cells are left out, the figure does not jump
when the core is filled after routing. It still grows with the clock tree
and timing repair, so a placed database reads lower than the routed one.

Results on the old outline
~~~~~~~~~~~~~~~~~~~~~~~~~~

The check was run on the placed databases (3_place.odb) of runs r4e and
t5, which have the 4.3 : 1 outline, and failed on both levels as it
should::

   check_floorplan: die 550.008 x 126.900 um
   FAIL: die aspect ratio 4.33 : 1 outside 5.7 to 6.3
   check_floorplan: partitions 126.024 x 73.980 um at x = 4.992, 142.992, 280.992, 418.992 um
   ok: partition row: four R0 partitions, mirrored, 11.976 um channels

   check_floorplan: utilization 44.9%, west half 45.2%, east half 44.6%
   FAIL: utilization 44.9% outside 50% to 54%

The partition of run r4e has a core of 123.822 x 71.820 um. Its
utilization by the rule above is:

=============== =========== ====================== ============== ===========
Database        Logic cells Cell area              Physical-only  Utilization
=============== =========== ====================== ============== ===========
3_place.odb     28,582      3,993.1 um\ :sup:`2`   1,068 cells    44.9%
6_final.odb     29,791      4,218.9 um\ :sup:`2`   42,612 cells   47.4%
=============== =========== ====================== ============== ===========

Over a core of 150.024 x 54.000 um (8,101.3 um\ :sup:`2`), the size
planned for the new partition outline, these cell areas would give 49.3%
placed and 52.1% routed. Those two figures are computed from the table,
not measured on the new outline.

Limits of the checks
--------------------

* The scripts measure what sign-off does not. They are no substitute for
  its timing, which uses its own extraction and checks more than slack.
* One SPEF serves both corners, as the kit has one set of extraction rules.
* The SRAM timing rests on a typical view, derated by 10% in the
  constraints.
* The clock figures are taken in functional mode only.
* The register count trusts the timer's clock network for the netlist's
  total. A register that the case analysis gives to another clock is in
  neither count, while one that no clock reaches fails the session.
* The make targets take final data only. To try a script on an earlier
  stage, you can call it with a netlist and SPEF written from that stage's
  database (``estimate_parasitics -spef_file``), but its figures are then
  estimates.
