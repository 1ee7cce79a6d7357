Run t14: the top of the second RTL repair on run p12's partition
===============================================================

Run t14 is the top of the RTL with the sleep-collision and broken-channel
mends (c785b7e), built from synthesis in its own clone on the final views
of run p12's partition. The partition's RTL, constraints and flow inputs
are unchanged since p12, so its routed database and views were copied
into the clone, and ``make signoff-rtm_channel`` at c785b7e read SIGNOFF
PASS with the same figures as p12 (27 checks; setup +0.556 ps and hold
+0.465 ps at SS, 15.77 mW).

Synthesis to routing
--------------------

``make synth- floorplan- place- cts- route-rtm_top RUN=signoff
CHANNEL_RUN=signoff ABSTRACT_SOURCE=6_final NUM_CORES=8`` ran from 09:29
to 10:40. Global routing had no overflow (13.6% usage). The hold repair
at global routing put 2,486 buffers (t12: 1,509), most in front of the
training unit's slice readers, which the broken-channel detector (512
flip-flops on rx_slice_data) joined. Detailed routing ended with 0
violations (14,423 after the first iteration; t12 12,527).

ECO
---

The first ``make eco-rtm_top`` stopped twice, and each stop was mended in
the flow before the ECO went on:

- The shift-mode step's probe delay cell, in front of
  u_ahb_regs.u_ahb_reset_sync.stage[0], could not be removed:
  remove_buffers merges the two nets, and the global router stopped on a
  net it held no route for (GRT-0013 on u_ahb_regs.ahb_reset_fabric). The
  probe is now taken out by moving its loads back to its input net
  (16a5e5f). The ECO was run again from its start.
- The first repair round stopped in repair_design (RSZ-3006): the ECO had
  made every FIRM instance dont_touch, partitions included, and a buffer
  in front of g_channel[3].u_channel/core_rst_n could not be placed. The
  ECO now leaves macros alone and frees resized FIRM port buffers for the
  legalizer (2e235a9; an intermediate version that gave them their size
  back, c8ed194, left the stitch RX inputs at -11.1 ps in round 2's first
  try). The rounds went on from round 1's repair with a scratch copy of
  the Makefile's loop, on the database that round 1's shift-mode step had
  written.

===== ================================== ================================ ==============================
Round Shift-mode hold step               Functional repair (placed)       Routing
===== ================================== ================================ ==============================
1     -107.5 ps after the scan paths,    setup -26.5 to +5.5 ps, hold     8,794 nets routed again
      2,321 delay cells, -33.6 ps left   9.9 to 5.1 ps, 402 cells
      on 15 pins without setup room
      (estimate)
2     -69.1 to +15.0 ps (estimate),      first try: setup -16.1 to        first try stopped on a pin
      2,716 delay cells                  -11.1 ps with 12 port buffers    without access point
                                         given their size back; second    (u_rx_check.partial_q[36]/D);
                                         try: +3.8 ps, 12 freed           8,054 nets in the second
3     +9.2 to +15.0 ps, 188 cells        setup -15.4 to +1.7 ps           875 nets
===== ================================== ================================ ==============================

Each round's shift-mode figure is the step's own estimate, which does not
extract the new cells' wires. Round 2's extraction found the first
round's estimate 35 ps optimistic, as the partition's touch-up did in p12.
Most of the shift-mode misses are the AHB inputs into the fabric
registers (about 2,100 endpoints in round 1), which the shift-mode port
budgets time from the mean register arrival. Functional setup at SS, as
the flow's own step reads it before each round, was -26.5, +5.0 and +5.0
ps. The window step swapped 177 stitch port buffers, and the last routing
step found one net in the router's violations and three beside the
trunk's wide wires.

Sign-off
--------

The ECO ended at 14:23. Its last routing step left 2 M3 spacing
violations between net10535, which it had routed again without its
non-default rule, and the obstruction of g_channel[1] at y 55.483 um; the
router's late iterations did not clear them. ``make signoff-rtm_top
RUN=signoff CHANNEL_RUN=signoff SIGNOFF_CORES=14`` then ran in the clone
(at 2e235a9): **SIGNOFF FAIL rtm_top: 22 passed; failed: rtl, placement,
routing, drc, lvs, slack, clocks; open: record.**

- Passed: slack in the functional mode at SS, TT and FF (setup +9.6 ps at
  SS, +241.4 TT, +364.9 FF; hold +52.8 ps SS, +29.9 TT, +13.0 FF),
  crossings, equiv, gatesim (24 of 24), mutants, faults (12 of 12),
  electrical, power (241.7 mW), IR drop (1.04%), grid, macros, levels (the
  partition's PASS) and the rest. The clocks check's port skew item passed.
- record is open on its pending row: cell area 6,792.3 um2 and 44,134
  timed endpoints against the 6,174.9 and 40,240 of the earlier top in
  runs/signoff.csv.
- placement, lvs and drc failed only on their pending rows of run t12,
  under which nothing fails now: no overlaps, no shorts and no deck
  markers. Those rows are removed, as is t12's functional setup row.
- slack: shift-mode setup -35.2 ps at WC on one endpoint (scan_en into
  g_channel[3].u_channel/scan_en), and shift-mode hold -0.2 ps at BC on 2
  (scan_en into u_tx_framer.tx_slice_data[21]/SE).
- routing: the 2 M3 spacing violations above.
- clocks: clock slew 115.6 ps at TT on 4 pins, the worst
  scan_lockup_16_0/CLK, a scan lock-up latch. Port skew passed.
- rtl: 136 registers and 136 partition inputs read as differing from the
  RTL, u_ahb_regs.u_settings.mask_copy[1][0..135] and the cfg_force_bad
  pins of g_channel[1] that they feed. The check's note lists 136 final
  registers without a partner, named u_ahb_regs.u_settings.mask_copy[0][136]
  and up, so the netlist names the second row of the array as bits 136 and
  up of the first. equiv and gatesim pass. Why this synthesis names them
  so, when t12's did not, has not been looked into.

The new rows of signoff/pending name these items. The layout picture in the
README is t14's final top, drawn by ``make picture-rtm_top RUN=signoff
CHANNEL_RUN=signoff PICTURE_STAGE=6_final`` in the clone.

Own checks: ``make bench-depth4`` (RX latency 12 cycles at depth 2 and 14
at depth 4, limit 16) and ``make check-sync-sources`` passed in the clone.
The top's other own checks (block skew, flat timing, pin mating, SLVT
share, scan shift, reset and wake) have not run on t14.
