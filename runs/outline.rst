The 6:1 outline
===============

The outline was set again at RTL freeze: a 6:1 strip of 654.648 x 109.080
um with partitions of 152.184 x 53.460 um, each 52% full after placement.
These runs built both levels on it, with the partition's regional gate
beside its core_clk pin, a faster trunk at the top and a halved M7 strap
pitch. Figures are at SS unless a line says otherwise.

Partition
---------

Run p1 was the first placement on the outline (200 rows). The floorplan
check read 49.3% of logic cells against 50% to 54%, so the core was cut to
190 rows (run p2), which it fills to 52.0% (west half 56.8%, east half
47.1%).

The clock step was tried four ways on the placed database of run p1, each
judged by the core_clk register arrivals from the pin with the placement's
wire estimate. Skew counts the 136 launch registers with the rest.

================================ ============ ============ ========== =========
Clock step                       Spine (ps)   Tree (ps)    Skew (ps)  Run
================================ ============ ============ ========== =========
Stock tree, gate at the pin      125 to 129   185 to 220   95         p1
Binary spine of 8 taps           120 to 123   206 to 254   134        p1
Eight equal taps on the gate     155 to 158   150 to 220   70         p1b
Quantile taps, one root          126 to 130   186 to 235   109        p1b
Stock tree, clusters 40 / 40 um  125 to 129   180 to 210   85         p1c
As above, spine root off the     119 to 123   161 to 184   65         p2
gate while the builder runs
================================ ============ ============ ========== =========

The spines were slower because at SS every buffer stage costs 20 to 35 ps
however light its load. Eight taps hung on the gate itself met the skew,
but they loaded the gate so that the launch spine moved 35 ps later, which
lengthens every launch arc of the stitch TX window, and the two western
taps carried 496 and 327 of the 977 registers. The stock tree put the registers behind a buffer
of their own (clkbuf_regs, 45 ps) because it counted the spine root on
the gate's net as a macro sink; with the root taken off the net while the
builder runs and put back by the clock hook, that stage went away.

Run p2 routed with no violation in 40 minutes at 7 threads, and its ECO
chose BUFx16f and HB2xp67 for the forwarded-clock branch (+4.2 ps of
window at either corner by its own single-corner timing) and a BUFx6f scan
leg (shift-mode hold -53.3 to -45.0 ps at placement).

``make measure-clocks-rtm_channel RUN=p2 CHANNEL_RUN=p2`` on the routed
partition:

============================== ============ ============ ========
Figure                         r4e (SS)     p2 (SS)      p2 (FF)
============================== ============ ============ ========
core_clk insertion             264.1 ps     179.3 ps     131.6 ps
core_clk skew, every register  152.2 ps     65.2 ps      55.5 ps
Gate arrival from the pin      48.1 ps      17.8 ps      9.4 ps
rx_fwd_clk insertion, skew     220.3, 5.7   213.3, 10.8  137.2, 11.1
============================== ============ ============ ========

The first whole sign-off of run p2 gave SIGNOFF FAIL. Its ir check
stopped on a feed point at y = 55.884 um, above the new die
(``power.sources: ['M5', 2.472, 55.884] lies on no wire of VDD``): the
feed points were a list for the old outline. scripts/power_sources.py now
writes them from the outline. The goals row of the partition had nothing
left under it (8,135.8 um2 against 8,700), and the record check read the
old run's figures. Timing in functional mode passes (setup +16.1 ps, hold
+20.6 ps); the stitch TX window, shift-mode hold of the stitch ports and 6
scan enable pins at 323.6 ps of slew stay open.

Top
---

Run t6 was synthesized with the renumbered-flag RTL and placed on the new
outline against run p2's views. At placement (ideal clocks) its worst path
was the status snapshot's mux across the strip, from the AHB side's word
select to the snapshot registers (-74.8 ps). The constraints now bound the
snapshot's paths by two periods, with the reason written beside them.

The clock step was tried four ways on run t6's placed database:

=========================================== ================ ================
Clock step                                  Flit-path gates  Top registers
=========================================== ================ ================
Gates on the foot's mid-strip branch, a     124 ps           395 to 536 ps
balanced spine of 8 taps a gate
Gates on the root buffer, stock trees,      61 ps            385 to 486 ps
clusters of 40 within 40 um
As above, without the cluster settings,     61 ps            377 to 478 ps
own clock-step script
=========================================== ================ ================

The spine's legs of a quarter of the strip cost 90 ps each at SS. With the
flow's stock clock step the tree builder found only 12 of the fabric
tree's 795 registers: the flow bars its don't-use cells before the
builder runs, and with that bar in place the builder lost the rest, while
in a session of its own without the bar it found all 795. The repair that
followed cloned the fabric mux onto the 783 registers, which then had no
tree (about 2 ns of clock arrival). flow/rtm_top/cts.tcl sets the bar once
the trees are built. Making the two root muxes do-not-touch instead
stopped the clock hook's repair of the scan_mode net (RSZ-3006).

The trunk with an SLVT root mux and a repeater on each long leg gave the
partition pins the clock 221.8 to 223.8 ps after the port at the clock
step (t5: 230.5 to 242.4 ps routed). The shift-mode hold repair (make
shift-hold-rtm_top) inserted 1,422 hold buffers and took shift-mode hold
from -123.1 to -97.4 ps, while functional setup fell from -49.8 to -101.7
ps; the step's own check refused it, and run t6 was routed from the clock
step's database without it.

Global routing had no overflow. Its repair left setup at -8.8 ps on one
endpoint (scan_out[15], a scan port that functional mode times) and met
hold with a 10 ps margin after 2,918 hold buffers, most of them at the
landing registers on the ungated tap.

Detailed routing ended with no violation after five iterations (13,594
violations after the first), in about 67 minutes at 9 threads with a CI
run beside it. The ECO swapped 104 stitch port buffers' flavours for the
TX window.

Measured on the routed top with the partition of run p2 (``make
measure-clocks``, ``make measure-trunk``, ``make measure-timing``):

================================ ================== ==================
Figure                           t5 + r4e (SS / FF) t6 + p2 (SS / FF)
================================ ================== ==================
Partition gate arrival           249.7 to 261.4 /   220.7 to 231.8 /
                                 n/a                167.5 to 178.0
Flit-path gate arrival           138.2              56.6 / 37.3
core_clk skew in a partition     152.4 / 121.7      65.4 / 55.6
core_clk skew across the block   188.8 / 133.7      171.4 / 122.6
Top registers' latest arrival    504.1              489.6 / 349.5
Flat func setup (SS)             -197.0             -38.4
Flat func hold (FF)              -25.1              -11.8
Flat shift hold (SS)             -116.9             -115.8
================================ ================== ==================

Skew is over every core_clk register in both columns (10,383 and 10,387).
The block's skew stays open: the launch spines are clocked from about 340
ps after the port, while the flit-path trees span the strip and end at
490 ps, and the 250 ps gate limit keeps the partitions from moving later.

The first whole sign-off of run t6 found three misses that the scan_in
case analysis of functional mode brought: the flow's port buffering skips
inputs under case analysis, so the 16 scan_in ports drive their chains
unbuffered (86 pins over the slew limit, up to 1.47 ns), and the crossing
check no longer takes scan_in as a synchronous input. The top's VSS drop
rose to 1.84% while VDD met 1.5%. SLVT is 9.0% of the block's cells, pin
mating passes, and scan shift of the 20 chains, the four-state reset and
the wake stagger pass on the final netlists.
