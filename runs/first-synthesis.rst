First synthesis of both levels
==============================

Runs ``build/rtm_channel/d4`` and ``build/rtm_channel/main`` (partition) and
``build/rtm_top/main`` (top), RTL of commit 26dc97b, synthesis with the
flow's settings in each level's config.mk under flow/ (flat, ``-noabc -noshare``, RVT first with
LVT and SLVT allowed, no adder map, DFFHQx4 not used). The DESKEW_DEPTH
figures come from scratch copies of the same RTL with the parameter's default
changed.

Cell counts
-----------

==================== ============ ============== ============ ================
Level                Cells        Area (um2)     Flip-flops   Plan
==================== ============ ============== ============ ================
rtm_channel, depth 4 32,250       4,005          5,264        22,000 cells
rtm_top              32,529 + 20  n/a            6,665        16,000 cells
==================== ============ ============== ============ ================

The top's 20 macros are the 16 SRAMs and the four partitions.

=============== ======== ======== ======== ======== ========
DESKEW_DEPTH    2        3        4        5        6
=============== ======== ======== ======== ======== ========
rtm_channel     30,623   32,082   32,250   33,979   34,360
=============== ======== ======== ======== ======== ========

Diagnosis
---------

The depth moves the partition by only 12% over its whole range, so no depth
reaches the planned 22,000 cells. Depth 2 comes nearest, 39% over, and is
now the default. The flip-flop count (5,264) matches the plan's estimate of
about 5,000, so the excess is combinational: the 136 per-wire 8-bit
saturating PRBS error counters with their compare and load, the 9:1 shift
and unshift muxes on 136 and 128 bits, the 136-input popcounts of the RX
training engine, and the 8:1 read mux of the 128-bit FIFO. The plan's figure
counted flip-flops at about four cells each, which these wide muxes and
counters exceed.

The top is 103% over its plan of 16,000 cells, also with flip-flops near the
estimate. Its logic is dominated by the CRC networks (four slice partials and
the header term on both directions, about 3,100 cells on TX and 3,900 on RX)
and the 544-bit forced-mask copies on both sides of the settings handshake.
Both levels stay under the locked ceilings (44,000 and 32,000 cells as
planned sizes, with synthesis allowed 1.5 times those).

What was not checked
--------------------

The counts are from flat synthesis; no per-module breakdown was run at the
flow's settings, so the split of the excess above rests on the unit
designers' generic syntheses.
