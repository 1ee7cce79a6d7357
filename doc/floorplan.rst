Bombazine-RTM floorplan
=======================

The block is a strip along the stitch line. Four copies of the channel
partition (rtm_channel) sit in a row on the outer (south) edge, and the top
band above them holds the 16 SRAMs and the top logic, with the router ports
on the inner (north) edge. The partner is this block turned by 180 degrees,
so every size that sets a pin position is chosen to keep the pins on M5
tracks after the turn.

The floorplan scripts find every object by query: partitions by their
master, SRAMs by master and word index, pins by name. You can read the
numbers below back from the placed database with ``make check-rtm_channel``
and ``make check-rtm_top``.

Track grid
----------

M5 runs vertically with a 0.048 um pitch and its first track at 0.012 um.
A pin at x lands at W - x on the turned copy, which is a track only when
the width W is an odd multiple of 0.024 um. The partition width, the channel
width and the die width are therefore odd multiples of 0.024 um, and the
partition origins lie on the 0.048 um grid. Stitch pins are on M5 at both
levels. West-edge pins of the top are on M4, which runs horizontally with a
0.048 um pitch.

Channel partition
-----------------

Size
~~~~

The outline is set from the partition's cell area at DESKEW_DEPTH 2, the
depth that is built, so that the core is 52% full after placement. The
area counts logic cells only: well taps, decaps, fillers and cells without
signal pins stay out, as in the floorplan check (see Bombazine-RTM
measurements, Floorplan check). The width follows from the 6:1 strip and
the height from the core area.

========================================== ==========================
Item                                       Value
========================================== ==========================
Logic cell area after placement, run r4e   3,993.1 um\ :sup:`2`
Logic cell area after routing, run r4e     4,218.9 um\ :sup:`2`
Core area at 52% after placement           7,679 um\ :sup:`2`
Core width, 2,778 sites of 0.054 um        150.012 um
Core height, 190 rows of 0.27 um           51.30 um
Core area                                  7,695.6 um\ :sup:`2`
Core margin on every side                  1.08 um
Die                                        152.184 x 53.460 um
Die area, against 8,700 um\ :sup:`2`        8,135.8 um\ :sup:`2`
Utilization after placement, run p2        52.0%
Utilization after routing, from run r4e    54.8% expected
========================================== ==========================

The die width, 152.184 um, is 6,341 times 0.024 um. The first floorplan
(126.024 x 73.98 um) kept the planned 550 um strip, so the block came out
at 4.3:1, and its core was 47.8% full after routing.

Pins
~~~~

Each stitch group holds 137 slots at 0.384 um (8 M5 tracks): wires 0 to 67,
the forwarded clock in slot 68, then wires 68 to 135. The TX group is
centred under the west half. RX wire k sits at 152.184 - x of TX wire k, so
TX and RX mate wire by wire on the turned copy.

On the inner edge every wire owns a column at the x of its stitch pin. Data
then runs straight across the partition.

=========================== ======= ======= ===============================================
Pins                        Edge    Layer   Position (x in um)
=========================== ======= ======= ===============================================
stitch_tx_data[k]           south   M5      11.916 + 0.384 s, s = k below 68, else k + 1
tx_fwd_clk                  south   M5      38.028 (slot 68)
stitch_rx_data[k]           south   M5      152.184 - x of stitch_tx_data[k]
rx_fwd_clk                  south   M5      114.156
tx_slice_data[b]            north   M5      x of stitch_tx_data[b]
rx_slice_data[b]            north   M5      x of stitch_rx_data[b]
cfg_force_bad[w]            north   M5      x of stitch_rx_data[w] - 0.144
sts_bad_mask[w]             north   M5      x of stitch_rx_data[w] + 0.144
core_clk                    north   M5      76.092, the track nearest the centre line
west of core_clk            north   M5      0.144 apart: gate_enable, core_rst_n, scan_mode,
                                            scan_en, scan_in, cfg_tx_broadcast, cfg_tx_mode
east of core_clk            north   M5      0.144 apart: wake_request, scan_out, fifo_rd_en,
                                            fifo_run, fifo_stop_arm, fifo_level,
                                            fifo_overflow, fifo_underflow, sts_rx_ready,
                                            sts_train_done
cfg_map_*                   north   M5      west of TX wire 0, where the lane map loads
cfg_count_index, sts_*count north   M5      east of RX wire 0, 0.144 apart
VDD, VSS                    \-      M5      straps, 0.12 um wide, 5.4 um pitch
=========================== ======= ======= ===============================================

Placement
~~~~~~~~~

The pins pull the TX lane map, shift and launch registers under the west
half and the RX capture, deskew and unshift under the east half, both along
the outer edge. The receive side holds about three quarters of the flops,
so a partial placement blockage over the east half above its lower third
caps the density there at 45%. The FIFO storage and the PRBS error counters
then spread west along the inner edge.

============================ ============ ============ =============
Measure, after placement     Whole core   West half    East half
============================ ============ ============ =============
Utilization, run p2          52.0%        56.8%        47.1%
============================ ============ ============ =============

Routing uses M2 to M5. The power grid has M1 and M2 rails and M5 straps,
which are also the supply pins.

Block top
---------

Size
~~~~

============================================ ================
Item                                         Value
============================================ ================
Partition width                              152.184 um
Channel between partitions                   11.976 um
Partition row, 4 x 152.184 + 3 x 11.976      644.664 um
Row margin on each side, 104 x 0.048         4.992 um
Die width                                    654.648 um
Partition offset from the outer edge         2.016 um
Partition height                             53.46 um
Top band                                     53.604 um
Die height                                   109.08 um
Die area, against 72,500 um\ :sup:`2`         71,408.0 um\ :sup:`2`
Aspect ratio                                 6.0 : 1
============================================ ================

The die width, 654.648 um, is 27,277 times 0.024 um, and the height gives
the 6:1 ratio of the strip. The channels are wide enough for the trunk
branches, the enable retiming and repeaters, and stay under the 12 um
limit. The top band holds the tallest SRAM (33.6 um), a 13.8 um channel
between the partitions and the SRAMs, and about 5 um of rows above the
SRAMs. Each partition brings some 560 wires out on its inner edge, and they
have to run sideways to the slice logic between the SRAMs. With a 3 um
channel, the first global route of the top overflowed M4 and M6 along that
edge (9,621 overflows after one pass, run t3a), and with 13.8 um it had 15
(run t3b).

The row is centred, so partition c and partition 3 - c mirror each other
and each TX pin of the block faces the RX pin of the same wire on the
turned copy.

================ =============== ======== =============
Partition        Origin (um)     Orient   Channel
================ =============== ======== =============
g_channel[0]     4.992, 2.016    R0       0
g_channel[1]     169.152, 2.016  R0       1
g_channel[2]     333.312, 2.016  R0       2
g_channel[3]     497.472, 2.016  R0       3
================ =============== ======== =============

SRAMs
~~~~~

Above partition c sit the two TX queue macros of slice c over its west half
and the two RX buffer macros of slice 3 - c over its east half. Macro k
holds flit bits [64k+63:64k], so each macro is centred over the quarter of
the partition whose 64 wires carry its bits. All pins of a fakeregfile are
on its left edge on M4, and each macro is turned (R0 or MY) so that the pins
face the middle of its half, where the slice logic runs down to the
partition. The macros sit 13.8 um above the partitions (y = 69.264 um)
with a 2 um halo.

=============================== =========== ======== ===================
Macro                           x (um)      Orient   Over partition
=============================== =========== ======== ===================
u_tx_queue.g_macro[2c]          19.824      MY       c, quarter 0
u_tx_queue.g_macro[2c+1]        57.888      R0       c, quarter 1
u_rx_buffer.g_sram[2(3-c)+1]    95.904      MY       c, quarter 2
u_rx_buffer.g_sram[2(3-c)]      133.968     R0       c, quarter 3
=============================== =========== ======== ===================

The x values are those of partition 0. Add 164.16 um for each partition to
the east.

Pins
~~~~

======================== ======= ======= ==========================================
Pins                     Edge    Layer   Position
======================== ======= ======= ==========================================
stitch_tx<c>_data[k]     south   M5      below stitch_tx_data[k] of partition c
stitch_rx<c>_data[k]     south   M5      below stitch_rx_data[k] of partition c
tx_fwd_clk[c]            south   M5      below tx_fwd_clk of partition c
rx_fwd_clk[c]            south   M5      below rx_fwd_clk of partition c
flit_in_data slice c     north   M5      above tx_slice_data of partition c
flit_out_data slice 3-c  north   M5      above rx_slice_data of partition c
core_clk                 north   M5      327.324, mid inner edge
core_rst_n, flit valid   north   M5      0.192 um either side of core_clk
and credit
fabric_clk, ahb_*        west    M4      0.384 um apart from 83.4 um up
scan_*                   west    M4      0.768 um apart from 6.0 um up
VDD, VSS                 \-      M7      straps
======================== ======= ======= ==========================================

The flow buffers every port. The buffer of each stitch port is placed in
one of the three rows between the die edge and its partition, straight below
the pin, in row k mod 3 for wire k. Left to global placement, these 1,092
buffers spread into the channels, and the wires from the pins to them
overflowed M4 and M6 over the partitions in the first global route of the
top. The rows under the partitions are kept by a row halo of 0.1 um in y
around the macros, against 1 um at the sides.

Reserved sites
~~~~~~~~~~~~~~

The core_clk trunk runs from the pin down the middle channel, along the
row above the partitions with a repeater over partitions 1 and 2, and
branches in the channels between partitions 0 and 1 and between partitions
2 and 3. Soft placement blockages mark these sites, and once the well taps
are in, every free site in them is filled with a fixed decap cell named
rtm_reserved_*. The clock step removes those cells and places the trunk
buffers and the two flit-path gates there. A hard blockage is not used
because it would leave the taps in these rows off the legal sites, and a
soft blockage alone lets the legalizer move logic in.

====================================== =========================================
Site                                   Region (um)
====================================== =========================================
Trunk and the two flit-path gates      x 324.324 to 330.324, y 47.476 to 108.0
Branch between partitions 0 and 1      x 161.164 to 165.164, y 47.476 to 59.476
Leg repeater above partition 1         x 243.244 to 247.244, y 55.476 to 59.476
Leg repeater above partition 2         x 407.404 to 411.404, y 55.476 to 59.476
Branch between partitions 2 and 3      x 489.484 to 493.484, y 47.476 to 59.476
====================================== =========================================

Power grid
~~~~~~~~~~

The top band has M1 and M2 rails, M5 straps at 5.4 um, M6 straps at 5.4 um
and M7 straps at 5.4 um, which are the supply pins. The M7 pitch is half
that of the first floorplan, where the top read 2.01% of static drop on
VDD fed over its M7 pins (run t5), in the band between the partitions and
the SRAMs: the current there runs along M6 to the nearest M7 strap, and the
wider strip lowers the band's current density by only about a sixth. Each partition is
reached by a macro grid of M6 straps on its M5 supply pins. Each SRAM is
reached by M5 straps at 2.16 um across its M4 supply pins. The M6 to M7
vias use a 0.078 um cut pitch, because the default array breaks the V6
spacing rule. Routing uses M2 to M7.

The partitions' macro grid has a halo of 0.5 um at their sides and none
above and below. The rows below a partition (the stitch port buffers) and
the first row above it then keep full-width M6 straps and an M5 via on
every rail; pdngen trims each M5 strap at its last via, about 0.1 um short
of the partition's pins. With a halo all round, those rows were fed from
the channels alone and dropped 8.9% (runs/top-power.rst).

The top is fed over its M7 supply pins: the chip's grid above M7 lands on
them, and its own drop belongs to chip integration. The static drop limit
of 3% is shared out as 1.5% in the partition, fed at the vias of the top's
M6 grid on its M5 straps, and 1.5% at the top.

Scan
----

Before placement every DFFHQNx<n> becomes an SDFHx<n> of the same
threshold. Both cells have QN = !D, so the functional path is unchanged. In
shift the SDFH gives QN = !SI, so each chain stage inverts, which the chain
stitching must take into account. SE of every scan flop is driven from the
scan_en port. Until the chains are stitched, SI of each flop is tied to its
own QN, which keeps every SI pin driven without tie cells or a net that
spans the block.

After global placement ``scripts/scan_stitch.tcl`` stitches the chains by
location. Each flop's clock is traced back to its root and gate, and the
flops of one tree are swept in bands across the tree's longer side. A
synchronizer's stages stay together in stage order, so a first stage feeds
only its second stage and no chain ends on it. Where a chain passes from
one tree to another, a lock-up latch (DLLx1, open while its clock is low)
is placed between the two flops on the clock of the one before it. Each
scan port gets a BUFx2, because the flow buffers ports before the chains
exist. The stitcher writes the chain order to
``reports/.../scan_chains.rpt``.

=========== ============================================== ==============
Level       Chains                                         Flops a chain
=========== ============================================== ==============
rtm_channel 0 and 1 on the core_clk trees (ungated and     563, 562
            behind u_gate), one lock-up latch between them
rtm_channel 2 and 3 on the receive tree                    1,868, 1,868
rtm_top     16 to 19 across the ungated, TX path, RX path  1,669 to 1,670
            and fabric trees, with lock-up latches
rtm_top     0 to 15 through partition c for chains 4c to   as above
            4c+3
=========== ============================================== ==============

The partition's chain lengths follow its trees, so the receive chains are
about three times as long as the core chains. The figures are those of
the stitcher on the placements of runs r2 and t2.

Checks
------

``scripts/check_floorplan.tcl`` holds a placed database or DEF to the
targets above and exits non-zero on any miss.

==================================== ==============================================
Check                                Limit
==================================== ==============================================
Partition utilization, placed        50% to 54% over logic cells
Partition density of each half       at most 58%
Die aspect ratio (top)               6:1 within 5% (5.7 to 6.3)
Die width                            odd multiple of 0.024 um
Pins                                 on their edge and layer, M5 pins on tracks
RX stitch pins                       at the mirror of their TX pins
Forwarded clocks                     between wires 67 and 68 of their group
core_clk                             within one M5 track of the centre line
Partitions (top)                     R0, origin on the 0.048 um grid, 2.0 to
                                     2.1 um from the outer edge, 11.976 um
                                     channels, mirrored about the centre
SRAMs (top)                          over their half, R0 or MY facing the slice
Keep-outs                            no logic cell on a blockage or macro
Reserved sites (top)                 a marked site at mid-strip, filled with
                                     fixed placeholder cells
Scan                                 no DFF or latch without scan, SE from
                                     scan_en, SI driven
Scan chains                          each scan_in traced to its scan_out, 4
                                     chains of flops a level and 16 through
                                     partitions at the top, each flop on one
                                     chain, no chain ending on a
                                     synchronizer's first stage, chains of a
                                     partition tree (or of the top) within
                                     10% of each other
Routing layers                       M2 to M5 (partition), M2 to M7 (top), no
                                     pin or supply shape above
Flow settings                        DFFHQx4 barred, RVT first, corners slow
                                     and fast
==================================== ==============================================

Running the flow
----------------

You run each level from the repository root. Every run has its own folder
under ``build/<level>/<run>``, and the top takes the partition views from
the run that you name with ``CHANNEL_RUN``.

.. code-block:: sh

   make place-rtm_channel RUN=main NUM_CORES=4
   make cts-rtm_channel RUN=main
   make views-rtm_channel RUN=main
   make place-rtm_top RUN=main CHANNEL_RUN=main NUM_CORES=4
   make report-rtm_channel RUN=main
   make check-rtm_channel RUN=main

``make ci-place`` runs the partition from an empty folder through global
placement on 8 cores and then the placement gate
(``scripts/check_place.tcl``) and the floorplan check. The gate fails on a
constraint that matches nothing in any flow log, an unconstrained endpoint,
a macro that is unplaced, outside the core, off the grid or overlapping,
and a supply pin or grid that is not connected.

The partition views for the top are written from the partition's clock
tree stage until the partition is routed, so the top's timing at a
partition pin is an estimate. A view from the placed partition is of no
use, because its receive clock net is still unbuffered and the view then
states several nanoseconds of clock insertion.
