Run t15: the top of the third RTL repair on run p12's partition
===============================================================

Run t15 is the top of the RTL with the markers-step late count and the
packed forced-mask copy (14dde56), built from synthesis in its own clone on
the final views of run p12's partition, and taken through the top ECO with
the mends that t14's sign-off asked for (29f2ab7). The partition's RTL,
constraints and flow inputs are unchanged since p12, so its routed database
and views were copied into the clone. ``make signoff-rtm_channel`` on
9054c43 read SIGNOFF PASS with p12's figures (27 checks; setup +0.556 ps
and hold +0.465 ps at SS, 15.77 mW).

Synthesis to routing
--------------------

``make synth- floorplan- place- cts- route-rtm_top RUN=signoff
CHANNEL_RUN=signoff ABSTRACT_SOURCE=6_final NUM_CORES=8`` ran from 16:54 to
18:02. Global routing had no overflow (13.4% usage). The repair at global
routing put in 638 hold buffers (t14: 2,486; the cause of the difference
was not looked into). Detailed routing ended with 0 violations (15,364
after the first iteration).

ECO
---

``make eco-rtm_top`` ran at NUM_CORES=12 from 18:02 with three changes
from t14's:

- The partitions' scan_en pins leave the repair's scan_en chain for a
  branch of seven BUFx12f repeaters from the port buffer, at most 100 um
  apart (flow/rtm_top/scan_en_branch.tcl, in the first shift-mode step). In
  t14 g_channel[3]'s scan_en came 4.4 ns down a 53-buffer chain.
- A chain of repair buffers on a clock net whose even steps would still be
  over 60 um gets copies of its last buffer at its end
  (flow/common/clock_split.tcl). Round 1 added one and three repeaters on
  two such nets, the second before the same lock-up latch as t14's 115.6 ps
  pin, with steps of 58.4 and 48.5 um.
- Nets that the last ECO routing leaves with violations are routed once
  more in a new session (Makefile). The pass did not run in t15, since
  the last routing left no violation.

===== ==================================== ===================================== ====================
Round Shift-mode hold step (estimate)      Functional repair (placed)            Routing
===== ==================================== ===================================== ====================
1     -123.7 ps before, -24.4 ps after on  setup -33.1 to +5.7 ps, hold 15.0 to  8,326 nets, 0
      11 registers, 2,314 cells            5.2 ps, 195 cells, 20 leaf copies     violations
2     -46.6 to +10.5 ps, 2,102 cells       setup -37.8 to +5.5 ps, 27 cells      6,576 nets, 0
3     +6.5 to +11.0 ps, 97 cells           setup -15.4 to +5.8 ps, 6 cells       479 nets, 0
===== ==================================== ===================================== ====================

The window step swapped 177 stitch port buffers. The last routing step
found no net in the router's violations and one beside the trunk's wide
wires (net12614), which it routed away.

Sign-off
--------

The ECO ended at 19:28. ``signoff run signoff/rtm_top.toml -D run=signoff
-D channel_run=signoff -j 14`` then ran in the clone (at df8ed5c): **SIGNOFF
FAIL rtm_top: 27 passed; failed: crossings, levels.**

- crossings: with the packed array, synthesis names the forced-mask copy
  after the settings module's output, u_ahb_regs.u_settings.force_mask, so
  the static crossing entry for mask_copy matched nothing and the 544
  crossings into the partitions' cfg_force_bad pins were unlisted. The entry
  now names the register as the final netlist does (0f4a845).
- levels: no partition sign-off had run in this clone's build. ``signoff run
  signoff/rtm_channel.toml -D run=signoff -j 14`` there read SIGNOFF PASS
  (27 checks). Without it the power check had counted the SRAMs only
  (179.5 mW).
- The rtl check passed: 7,657 of 7,785 registers' next states proved equal,
  the rest over 64 random runs of 20,000 cycles, and the copy's 544
  registers paired. In t14 its unpacked array had been merged into 272-bit
  words.

At 0f4a845, the same command with ``--record`` read **SIGNOFF PASS rtm_top:
29 passed** (record N/A, its 18 figures written to runs/signoff.csv):

========================= ============================================== ==========================
Item                      t15                                            t14
========================= ============================================== ==========================
Functional setup, SS      +0.3 ps (stitch_tx3_data[74], output)          +9.6 ps
Functional hold, SS       +0.6 ps (stitch_tx3_data[78], output)          +52.8 ps
Shift-mode setup, WC      +377.4 ps (scan_en into u_rx_buffer)           -35.2 ps (g_channel[3])
Shift-mode hold, BC       +10.6 ps                                       -0.2 ps
Router violations         0                                              2 (M3 spacing)
Clock slew, TT            45.4 ps (limit 60)                             115.6 ps
IR drop                   1.19% (8.35 mV)                                1.04%
Power, workload           242.5 mW                                       241.7 mW
Coverage, lines/branches  97.99% / 97.15%                                97.9% / 97.1%
Mutants, all/control      29 of 30 / 17 of 20                            29 of 30 / 18 of 20
Faults                    13 of 13                                       12 of 12
========================= ============================================== ==========================

The functional setup and hold figures at SS are the stitch TX window's
output checks, which the ECO's window step sets. The worst register-to-
register paths read +4.8 ps setup and +44.0 ps hold at SS.

The control mutants' new survivor was in the new logic: channel 2's
markers detector with its slice valid inverted (rtm_training.sv, in the
logic of slice_last). No bench case had the partner's rounds on one channel
only. all_channels_failed now has one step for each RX channel in which
only that channel carries the rounds. A hand-made copy of the mutant, and
its like on channels 0, 1 and 3, fails stuck_after_training and
all_channels_failed with ``rounds on RX channel 2 only, 9 of its wires
high: STATUS 0x00000001 shows channels failed 0x0 3199 cycles after
training started, expected 0xF``.

At 547e730, which holds those steps and the renewed record, the same
command without ``--record`` (``-j 7``) read **SIGNOFF PASS rtm_top: 30
passed** (lock, frozen, antenna and rebuilt N/A), and the partition's
sign-off at the same commit, run after it in the clone, read SIGNOFF PASS
(27 checks) with p12's figures. The mutants check read 29
of 30 and 17 of 20, one control mutant proved equivalent, with t14's three
survivors (13, 90 and 94) and the new one caught. The record check passed
against the figures written at 0f4a845.

Own checks
----------

Each of the top's own checks ran as a make target in the clone on t15's
final databases (``RUN=signoff CHANNEL_RUN=signoff``):

======================== ======= =================================================================
Target                   Result  Figures
======================== ======= =================================================================
check-rtm_top            pass    the floorplan checks
measure-slvt             pass    SLVT share
measure-pins             pass    every TX pin on its RX pin, on M5
measure-clocks           FAIL    block core_clk skew 126.6 ps at SS (limit 100), 95.7 ps at FF;
                                 gate arrival at most 238.8 ps, gated share 91.0%
measure-timing           FAIL    flat: setup -4.5 ps at SS (181 endpoints), shift-mode hold
                                 -12.9 ps at FF (scan_out[19]); views: every figure met, 0
                                 partition pins over their transition budget
sim-scan-rtm_top         pass    20 chains shift as traced
sim-reset                pass    no control output unknown after reset
sim-wake                 pass    34 sleeps and wakes, gates in order within 8 cycles
bench-depth4             pass    worst RX latency 14 cycles at depth 4, 12 at depth 2 (limit 16)
check-sync-sources       pass    every rtm_sync input from a flip-flop
======================== ======= =================================================================

The block skew's latest register, u_training.fifo_flag_seen[0] at 444.3 ps
at SS, is the only clock pin behind a chain of repair buffers, to which the
ECO added a repeater for the slew limit. The flat setup misses are the
stitch RX capture of g_channel[0] and the stitch TX outputs, where the views
hold each pin to one figure with under 1 ps of margin. Both stay open in
signoff/pending.

``make signoff``, which would build both levels from a clean build folder,
did not run: t15 used p12's copied partition, and its top stages ran one
make target at a time. The layout picture in the README is t15's final
top, drawn by ``make picture-rtm_top RUN=signoff CHANNEL_RUN=signoff
PICTURE_STAGE=6_final`` in the clone. CI (``.ci/run`` on a clean clone of
547e730) passed its 9 steps in 1,242 s.
