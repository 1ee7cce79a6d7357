Run history
===========

Bombazine-RTM came to its present figures through the runs below, newest
first, from the first ``make signoff`` (run m1) to the partition's first
SIGNOFF PASS (run pw2) and the first make signoff that built one (run m9). Each section says what the run was and what it
found, and keeps the figures that newer runs have replaced in the README's
table. The logs and reports are in each run's own record, and Runs lists
every run with its commit.

Run t15
-------

Run t15 built the top of the third RTL repair (the late count for
unfinished engines, and the forced-mask copy as a packed array) on run
p12's partition, which signed off again at that commit. Its ECO gave the
partitions' scan enables a repeater branch of their own and added clock
repeaters where a repair chain was too long, and ran its three rounds with
0 router violations. Its first sign-off failed on the crossing entry of the
renamed mask copy and on a partition verdict missing from the clone. With
both mended, the top signed off (SIGNOFF PASS, 29 checks), the first top to
do so. The project's block skew measure read 126.6 ps at SS against 100.
The record is Run t15: the top of the third RTL repair on run p12's
partition.

Run t14
-------

Run t14 built the top of the second RTL repair (the sleep collision and
four broken RX channels) on run p12's partition, which signed off again
at that commit. Its ECO stopped twice on flow faults, a net merge in the
shift-mode step's probe and a dont_touch partition pin in repair_design,
both mended, and ran its three rounds with the shift-mode delay cells kept
within functional setup slack. Its sign-off failed on shift-mode slack, two
M3 spacing violations, clock slew at one lock-up latch and the rtl check's
register names, while functional timing passed at every corner and the
overlaps and shorts of t12 are gone. The record is Run t14: the top of the second RTL repair on
run p12's partition.

Run t12
-------

Run t12 built the top of the repaired RTL on run p12's partition. The
clock step now keeps the fabric tree whole, and routing was clean, but the
sign-off failed: the shift-mode hold ECO's buffers on the stitch RX inputs
took functional setup to -106.1 ps at SS, and the setup repair sized FIRM
port buffers up over their neighbours. The record is Run t12: the top of
the repaired RTL on run p12's partition.

Run p12
-------

Run p12 took m11's routed partition through a new ECO: a functional setup
step, a shift-mode hold step that keeps to each pin's functional setup
slack, clock leaf splits, routing retries in a new session and a
shift-mode hold touch-up on the extracted ECO. The partition of the
repaired RTL is SIGNOFF PASS (27 checks). The record is Run p12: the
partition's ECO on run m11's routed database, SIGNOFF PASS.

Runs m10 and m11
----------------

The RTL was repaired for ten faults and an eleventh that their tests
found (RTL repair: reset, training, sleep and the register crossings).
Run m10 of the first ten mends stopped twice in the partition's shift-mode
hold ECO on an endpoint that the ECO may not buffer, which the step now
leaves out. It was dropped when the FIFO's read side was mended. Run m11
of the eleven mends is the new layout. The record is Runs m10 and m11:
make signoff of the repaired RTL.

Runs t9 and t9u
---------------

Run t9 built the top from synthesis through routing on run m9's
partition views, and run t9u took t9's routed top through two ECO rounds
with the upper clock split, which cuts an upper tree net with a long
loaded wire into runs ahead of the lift. The lift then took 3 subtrees
instead of 14, and a probe read the top's registers at 329.6 to 411.9 ps
at SS after the second round (441.9 ps latest before the ECO). Neither
run has a sign-off. The record is Runs t9 and t9u: the top on m9's
partition, and the upper clock split.

Run m9
------

Run m9 was a ``make signoff`` of commit 9c7b4a9 on a clean clone. Its
partition repeated pw2 byte for byte and signed off (SIGNOFF PASS, 27
checks), and the run was stopped at the top's synthesis. The record is
Run m9: make signoff of 9c7b4a9, the partition signed off.

Run pw2
-------

Run pw2 took run pw's routed database and ran the window ECO again with a
flavour for each spine leaf, then the partition's whole sign-off with
``signoff run signoff/rtm_channel.toml -D run=pw2 --record``. It is commit
728898c's partition flow from the clock tree on, on a copy of run m8's
placement, and not a ``make signoff``.

The partition was SIGNOFF PASS, the first partition to pass, with 26 checks
passed and the lock N/A in the run's clone. The run renewed the record
(runs/signoff.csv). The stitch TX window met at every corner:

======  =======  =======  =======
Side    SS (ps)  TT (ps)  FF (ps)
======  =======  =======  =======
Setup   +1.1     +3.8     +5.2
Hold    +0.6     +5.1     +7.0
======  =======  =======  =======

core_clk skew in the partition was 61.8 ps at SS and 54.0 ps at FF (``make
measure-clocks-rtm_channel``), and scan shift through its 4 chains passed
(``make sim-scan-rtm_channel``). The README's partition picture is drawn
from this run with ``make picture-rtm_channel RUN=pw2
PICTURE_STAGE=6_final`` in its clone.

The record is *Runs pw and pw2: eight spine leaves, a drive step and leaf
flavours*.

Run pw
------

Run pw is commit e869fdc with eight spine leaves (728898c without the leaf
flavours) on run m8's placement. It ran the clock tree and routing with the
eight leaves and the RX delay line, then the ECO with the drive step, and
sign-off with ``--only slack,clocks,electrical,routing,sdc,constrained``.

With eight leaves the pins of one leaf lie within 2 to 3 ps of each other
at SS, against 6 to 8 ps with four. The shift-mode hold repair ran with a
margin of 15 ps and handled 114 cells, and every shift-mode hold and output
hold item met at SS, TT and FF. The drive step sizes up buffers near the
slew limit before the window ECO's routing, so pw passed the electrical
check and the 320 ps slew limit at SS. The TX window at SS still read
-0.03 ps on 1 pin on the setup side and -0.5 ps on 4 pins on the hold side,
and met at TT and FF.

The record is *Runs pw and pw2: eight spine leaves, a drive step and leaf
flavours*.

Run pz
------

Run pz is commit c084ae9 with the working tree of 9061cb7 and e869fdc, on
run m8's placement. It ran the clock tree and routing with the RX delay
line (3 HB4xp67), the ECO with the scan leg and the shift-mode repair, and
sign-off with ``--only slack,clocks,electrical,routing,sdc,constrained``.
It used a stitch budget of 65 ps and a repair margin of 10 ps.

From this run on, the partition's stitch ports are budgeted at the core_clk
pin in shift mode, so that each side times the whole capture across the
stitch. The committed budget is 75 ps for both sides, derived in the
specification, section Stitch ports in shift mode. The partition's
shift-mode sessions time the registers behind its clock gate, and the
shift-mode hold repair follows the scan leg with the extracted wires, the
delay cells and every other cell locked (13 cells in pz).

The capture across the stitch, from the specification's probe:

======  ===================  =======
Corner  m8's partition (ps)  pz (ps)
======  ===================  =======
SS      -100.8               +111.1
TT      -78.0                +65.6
FF      -66.3                +39.4
======  ===================  =======

Shift-mode hold and output hold met at SS and TT, and missed by 0.8 ps at
FF on 2 endpoints (u_fifo.rd_gray[2] into its synchronizer). With four
leaves the TX window at SS read -1.1 ps on the setup side and -1.3 ps on
the hold side, and without a drive step 3 pins reached 320.6 ps of slew.

The record is *Run pz: the partition's stitch ports budgeted at the pins in
shift mode*.

Run m8
------

Run m8 is ``make signoff`` of commit c084ae9 on a clean clone. It was
stopped in the top's first ECO round, whose first session read as m6's and
m7's, so it has no verdict. Its partition placement is the one that runs
pz, pw and pw2 were built on. The partition flow of those runs has not been
run as a whole ``make signoff``, and no top has been built on it.

The record is *Run m8: make signoff of c084ae9, stopped in the top's first
ECO round*.

Run m7
------

Run m7 is ``make signoff`` of commit eb22fee on a clean clone. That commit
carries the ports' budgets measured again in each ECO round, repair in
three rounds, and a clock lift that runs ahead of the leaf split into a
window ending at 405 ps, aimed at m6's block skew of 113.4 ps at SS. The
run rebuilt both levels and ran the ECO in three rounds. The partition's
sign-off was OPEN as in m2, and the run was stopped at the landing in the
top's sign-off, so it has no verdict line.

The top, signed off with ``--only`` slack, clocks, electrical and routing,
met every hold item at every corner in both modes and the flit_out_credit
paths. It missed setup by 58.8 ps at SS (7 endpoints into
u_training.fifo_error[3]) and the slew limit on 2 pins at SS, and the
landing registers' port skew at SS was 52.0 ps against 47.1, because they
arrived early. ``make measure-clocks`` read block skew of 120.3 ps at SS
and 102.4 ps at FF, against m6's 113.4 and 88.4 ps. Commit ba06c6e goes
back to m6's lift window and keeps the budgets and the three rounds.

The lift counts a parent's cell delay as the stage it saves and leaves out
its output wire (up to about 70 ps under clkbuf_2_0__f of the ungated
tree). The late leaves there need rebuffering rather than lifting.

The record is *Run m7: make signoff with the ports' budgets from the
extracted tree*.

Run px
------

Run px tried a delay line on the partition's stitch RX inputs (commit
e47cc77, 3 stages, off in ``make signoff``) on a copy of m6's databases,
with sign-off through ``signoff run --only``. It took all 136 RX capture
registers out of the shift-mode hold misses at SS, TT and FF, and left 15
other endpoints at -52.3 ps at SS, none of them an RX register. The stitch
TX window moved to a miss at TT (-0.6 ps) and read -2.9 ps at SS.

The record is *Run px: a delay line on the partition's stitch RX inputs*.

Run m6b
-------

Commit 7b43934 makes the top's ECO measure the ports' budgets again from the
extracted tree in every round and repair in three rounds. Run m6b is one
more ECO round (round 3) with it on m6's final top, signed off with
``signoff run --only slack,clocks,electrical,routing``.

It met every timing item of the top's sign-off at SS, TT and FF in both
modes: setup +7.7 ps at SS, TX window +0.3 ps, hold +13.6 ps at FF and
shift-mode hold +0.7 ps at FF. Its clocks check then failed on the landing
registers' port skew at FF, 48.2 ps against 47.1.

The record is *Run m6b: port budgets from the extracted tree in the top's
ECO*.

Run m6
------

Run m6 is ``make signoff`` on a clean clone of commit 19bc9fd, with the
clock lift and the partitions' input budget. It stopped in the top's first
ECO round on ODB-0359, a trunk buffer that the supply-strap step tried to
move. The same clone was brought to commit f615dd5, which fixes that, and
resumed from the top's routed database through the ECO, both sign-off runs
and the own checks, so m6 was resumed rather than rerun whole.

The partition was SIGNOFF OPEN as in m2. The top was SIGNOFF FAIL on setup
-25.3 ps at SS on 10 endpoints (flit_out_credit into
u_clock_ctrl.u_credits), hold -0.1 ps at FF, a pending row of clock slew at
TT under which nothing failed any more, and the record check. Routing,
electrical, DRC, LVS and IR drop passed, and no pin was over the clock slew
limit at TT. The clock lift takes the capture registers' clock 23 to 26 ps
earlier, while the ECO had timed the ports against the clock step's
reference registers.

Block core_clk skew was 113.4 ps at SS and 88.4 ps at FF, which meets at
FF. Flat timing read functional setup -24.3 ps at SS, hold -0.1 ps at FF
and shift-mode hold -120.4 ps at SS. No partition input pin was over the
views' 80 ps transition budget, and flat timing and the views agreed on
functional setup within 2 ps.

The record is *Run m6: make signoff with the clock lift and the partitions'
input budget*.

Run e5
------

Run e5 is one ECO round of commit bd0e862 on e3's ECO result, with the
clock-chain step and the clock lift, followed by the clock figures and a
sign-off of slack, clocks and electrical. Clock slew at TT met, 59.9 ps at
worst. Block skew came to 115.8 ps at SS and 95.1 ps at FF, against e3's
140.4 and 106.3 ps.

The partitions' timing views got an input transition budget of 80 ps with
this run. Measured on e3, before the budget, 580 partition input pins were
over 80 ps, up to 1,504.6 ps.

The record is *Run e5: the clock-chain step and the clock lift, and the
partitions' input transitions*.

Run e3
------

Run e3 is one more ECO round of commit ee438a5 on e2's result, in which the
large clock buffers that shared a row rail are moved onto M5 VSS straps of
their own. The top's whole sign-off followed (``make signoff-rtm_top RUN=e3
CHANNEL_RUN=signoff`` at commit 939bbb2). It is not a whole ``make
signoff``, and because it is a third round on e2, the ECO as committed at
the time (two rounds from the routed top, the strap step in the first) had
not been run from m2's routed top or from a clean build.

The sign-off was SIGNOFF OPEN with 26 checks passed. It was open on clocks,
for clock slew at TT of 70.9 ps on 2 pins against 60 (scan_lockup_16_0 and
u_training.fifo_flag_seen[3], on leaves that clock a lock-up latch, which
the clock-leaf step leaves as built), on constrained (the shift mode's
tool rows) and on levels (the partition's OPEN). Routing, slack, slew and
IR drop met their limits. Routing had 0 violations, 0 opens and 0 shorts,
DRC and LVS passed, and the M6 markers of m1, m2 and e1 did not come back.
The landing registers' port skew met its bar at every corner.

=====================================  =====================  =====================
Figure                                 e2                     e3
=====================================  =====================  =====================
Register setup at SS                   +4.9 ps                +3.3 ps
TX window at SS, setup / hold side     +0.3 / +0.1 ps         +0.3 / +0.1 ps
Register hold at FF                    +13.7 ps               +12.3 ps
Shift-mode hold at SS / TT / FF        +10.4 / +13.8 /        +11.7 / +14.6 /
                                       +13.3 ps               +12.2 ps
Block skew at SS / FF                  139.9 / 107.1 ps       140.4 / 106.3 ps
Static IR drop, VSS                    1.513%                 0.895%
Clock slew at TT                       70.9 ps on 2 pins      70.9 ps on 2 pins
=====================================  =====================  =====================

In e3 the VSS drop peaks at 6.3 mV at an RX buffer SRAM, and VDD is at
1.052%. Power was 238.76 mW with 44,758 placed cells. ``make
measure-clocks RUN=e3 CHANNEL_RUN=signoff`` found the latest register,
u_training.fifo_flag_seen[3], at 459.4 ps at SS on a leaf with a lock-up
latch. The partitions' launch spines are clocked from about 320 ps after
the port, while the top's own registers span 334 to 459 ps (see also The
6:1 outline and The release runs). ``make measure-timing RUN=e3
CHANNEL_RUN=signoff`` read functional setup -25.9 ps at SS (90 endpoints,
into partition 3's TX shift registers), functional hold met (+1.8 ps at SS,
+7.7 ps at FF), and shift-mode hold -107.8 ps at SS and -87.9 ps at FF.

``make handoff RUN=e3 CHANNEL_RUN=signoff`` ran to the end on e3 with m2's
partition (18 views and 3 reports in its manifest), and the README's top
picture is drawn from e3. With a top ECO run beside it and
SIGNOFF_CORES=6, CI took 1,511 s on ee438a5.

The record is *The top ECO on run m2's routed top (runs e2 and e3)*.

Run e2
------

Run e2 is the ECO of commit f200e9c on m2's routed top and partition,
followed by the top's whole sign-off. The ECO's shift-mode step reads the
ICG models without their held-open condition, so it times the registers
behind the six regional gates. The repair sizes up the driver of any pin
still over the slew limit, the clock-leaf step also splits leaves that feed
a repair buffer, and routing blockages are set beside the trunk. They were
not laid in e2 or e3, because no net came near the trunk.

Round 1 placed 1,585 hold cells. Detailed routing stopped twice on a
register's D pin without an access point beside them, and the third try
passed (the make target allows four). The figures of e2 are in the table
under run e3.

The record is *The top ECO on run m2's routed top (runs e2 and e3)*.

Run e1
------

Run e1 is the top ECO of commit dc6bcc3 on m2's routed top and partition,
with the trunk clearance and two repair rounds, followed by the top's whole
sign-off. Functional timing met at SS, TT and FF, with setup +0.3 ps at SS
and hold +0.1 ps at SS and +5.0 ps at FF. Shift-mode hold met at SS
(+10.4 ps) and TT, and missed by 36.8 ps at FF on 28 endpoints behind the
RX path's regional gate, which the ECO's shift-mode step did not time.
Routing left 3 M6 spacing markers (net9248 and force_mask[6] two tracks
from the trunk), and DRC and LVS passed.

The record is *The second make signoff (run m2) and the trunk clearance*.

Run m2
------

Run m2 is ``make signoff SIGNOFF_RUN=signoff`` as one command on a clean
clone of commit 3fe0cd6, with an empty build folder and an empty HOME, on a
new machine. In 3 h 04 min it rebuilt both levels to GDS with their ECOs,
ran ``signoff`` on each and then the 11 own checks. Its last line is::

   make signoff: FAIL (rtm_channel OPEN, rtm_top OPEN; own checks failed: measure-clocks measure-timing)

The partition was SIGNOFF OPEN with only its slack open and 26 checks
passed, with the same figures as the release run (rtm_channel/signoff,
commit 6cf39d3). At that time the partition's stages through routing were
unchanged since commit e1c98fc and its ECO since 6cf39d3. These are its
figures that later runs have replaced:

=============================  =============================================
Figure                         Release run and m2
=============================  =============================================
Stitch TX window               setup side -1.6 ps at SS on 23 pins (-10.0 ps
                               on 132 in p2), met at TT and FF, hold side
                               +0.4 ps
Shift-mode hold                -54.8 ps at the stitch RX inputs, -75.8 ps at
                               the stitch outputs, SS, one capture across
                               the stitch of -131 ps
core_clk skew in a partition   64.9 ps SS, 55.1 ps FF (1,125 registers, the
                               136 launch registers counted), 65.0 to
                               65.1 ps for each copy at the top
=============================  =============================================

The top was SIGNOFF OPEN with 22 checks passed, and every failure stood
under a pending row (routing, slack, clocks, electrical, ir, constrained for
the shift mode's tool rows, and levels through the partition). Of the 11
own checks, 9 passed, and block skew and flat timing failed. Flat timing
read functional setup -34.0 ps at SS, hold -5.4 ps at FF, and shift-mode
hold -107.9 ps at SS and -88.1 ps at FF. The top's figures, the same in m1
and m2:

=================  ===========================================================
Figure             m1 and m2
=================  ===========================================================
Routing            global route overflow 0, detailed routing 0 violations after
                   the ECO; the routing check fails on 2 M6 spacing markers
                   between the core_clk trunk's east leg and net9248; DRC and
                   LVS pass
Functional slack   setup -25.7 ps at SS (1 endpoint, partition 3's
                   rx_slice_data[9] into the RX check), hold -5.4 ps at FF (2,
                   shift paths between TX queue bypass registers), met at TT;
                   scan outputs met with 20 ps outside
Shift-mode hold    -6.2 ps at SS (6 endpoints, ahb_hwdata[23] into the fabric
                   registers), met at TT, -35.3 ps at FF (56, the settings
                   message into the mask copy)
Block skew         167.3 ps SS, 127.5 ps FF over all 10,387 registers
Static IR drop     VSS 1.513%, VDD within 1.5%, fed over the M7 pins
Clock slew at TT   84.9 ps on 9 pins
=================  ===========================================================

The record is *The second make signoff (run m2) and the trunk clearance*.

Run m1
------

Run m1 is ``make signoff`` of commit b9162e5. Run m2 shares its flow files,
and every figure of m2 equals m1's.

The record is *The first make signoff (run m1)*.

Before m1
---------

The release runs rebuild every result from the committed files on an empty
build folder, and the partition's first sign-off there matched run p2 to
the last recorded figure. The top's release run met the stitch TX window on
both sides at SS, TT and FF after the port buffer ECO (29 swaps, commit
ad1f1aa), and its block skew before the repair ECO was 133.7 ps at SS and
120.2 ps at FF. The repair ECO's run r2 read setup -10.2 ps on 21
endpoints and a VSS IR drop of 1.96%. The records are *The release runs*
and *The top's repair ECO*.
