Run t12: the top of the repaired RTL on run p12's partition
===========================================================

Run t12 is the top of 3c739e8 built in run p12's clone. Synthesis,
floorplan and placement ran on the partition views of run m11 (the
partition before its new ECO; the partition's LEF pins do not change in
the ECO), and the clock tree, routing and ECO on p12's final views.

The fabric tree
---------------

Run m11's top had reached the clock step, where the hook read::

   clock: branches before balancing (count sum min max): other {782 ... 1868.3 2072.9} ungated {934 ...} fabric {12 ... 108.0 108.4} gated {4978 ...}

and hold repair started at -2,091 ps on 3,188 endpoints. The tree builder
found 12 sinks on fabric_root, although 794 registers hung on it at
placement. Before it builds a tree, the builder clones any driver of a tree
net that is neither a buffer nor fixed, as if it were a clock gate, onto
the groups of sinks that a long Steiner edge separates; the fabric mux is
an AO22 cell, and the clones' nets got no tree. A probe on m11's placed
top with the flow's cell bar lifted before the builder still found 12;
with the mux FIRM it found all 794. The top's clock step now holds the
tree nets' drivers FIRM while the builder runs (ab442de). In t12::

   [INFO CTS-0010]  Clock net "fabric_root" has 794 sinks.
   clock: branches before balancing (count sum min max): fabric {794 ... 309.6 367.1} ungated {934 ... 319.1 434.9} gated {4978 ... 378.8 485.0}

Routing
-------

Global routing had no overflow and detailed routing ended with 0
violations (12,527 after the first iteration). The clock step through
routing took about 55 minutes at 8 threads.

ECO
---

``make eco-rtm_top RUN=signoff CHANNEL_RUN=signoff`` ran from 05:35 to
07:30 at 8 threads, three rounds; round 1 routed twice (a stop on a pin
without access point, u_ahb_regs.u_status.snapshot_crc_added[2]/SE,
listed for the second try).

===== ============================ ============================ ==================
Round Shift-mode hold step         Functional repair (placed)   Cells
===== ============================ ============================ ==================
1     -128.9 to +15.0 ps, 1,807    setup -120.9 to -55.8 ps     883, 7,850 nets
      cells                        hold 13.3 to 5.0 ps          routed again
2     -56.9 to +15.0 ps, 675 cells setup -65.8 to -55.4 ps      535, 3,763 nets
3     -1.1 to +15.0 ps, 355 cells  setup -70.4 to -66.3 ps      727, 1,828 nets
===== ============================ ============================ ==================

The window step swapped 177 stitch port buffers (worst side +0.27 ps), and
the last routing step found nothing to route again.

Functional setup stood at -55 to -66 ps on the partitions' stitch_rx_data
pins through all three rounds. The shift-mode hold step repairs with the
shift constraints alone: it found 115 stitch RX endpoints short (worst
-7.3 ps in round 1) and repaired them with a 15 ps margin by hold buffers
on the stitch RX input nets, and the spef of the next round names those
buffers on the nets (``hold18184 not connected to net
stitch_rx3_data[84]``). Before the ECO the same path had +58.0 ps of
setup slack at SS (stitch_rx0_data[52] into g_channel[0], placement
estimate, flow constraints). The top's shift-mode hold step now keeps to
each endpoint's functional setup slack, as the partition's does
(eco_func_slack.tcl before it, then repair_timing on the scan paths and
delay cells within each other endpoint's slack). On t12's round-2
database it ran through and put 49 delay cells in three passes; a whole
ECO with it has not been run.

Sign-off
--------

``make signoff-rtm_top RUN=signoff CHANNEL_RUN=signoff`` in the clone
(12 threads, 35 minutes): **SIGNOFF FAIL rtm_top: 23 passed; failed:
crossings, placement, routing, drc, lvs, slack, record.**

- slack: functional setup -106.1 ps at SS (stitch_rx1_data[98] into
  g_channel[1]), 333 endpoints; +5.7 ps at TT and +7.5 ps at FF. Hold met
  in both modes (+8.0 ps at FF, shift-mode +1.0 ps at BC), so the two
  pending hold rows of run m6 are gone.
- placement: 125 overlaps, input1610 (BUFx6f, FIRM) over hold18431 and
  the like: the setup repair sized the stitch RX input buffers up in place.
  routing (36 shorts on M1), lvs (178 shorts) and drc (ACTIVE, LIG, select
  and V0 markers at y 1.2 to 1.8 um) fail at the same cells.
- crossings: the entry for the partitions' core_rst_n, fifo_run and
  fifo_stop_arm named core_rst_n, which is no crossing since the receive
  side takes its reset from a core_clk register. With the entry narrowed,
  ``signoff run --only crossings`` on this top passes.
- record: cell area, timed endpoints and setup slack differ from the
  earlier top that runs/signoff.csv holds.

Passed among others: clocks (port skew 73.7 ps, clock slew 39.6 ps at
TT), electrical, IR drop (1.02%), equiv, rtl, gatesim, levels (p12's
PASS), faults (10 of 10) and mutants. Block power on the workload is
240.5 mW. The placement, routing, LVS, DRC and setup failures have one
cause, and the flow now prevents both halves of it; the next run is a top
ECO from t12's routed database (5_route_pre_eco.odb).

The layout picture in the README is t12's routed top, drawn by ``make
picture-rtm_top RUN=signoff CHANNEL_RUN=signoff PICTURE_STAGE=6_final`` in
the clone.
