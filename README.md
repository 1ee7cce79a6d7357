# Bombazine-RTM

Bombazine-RTM is a reticle-stitch link retimer with lane sparing. It carries
512-bit flits between the mesh router of one reticle field and a turned copy
of itself across the stitch line, one flit per cycle in each direction at
1.0625 GHz. Four channel partitions (`rtm_channel`) of 136 wires each spare up
to 8 failed wires, deskew, check PRBS patterns and cross into the core clock.
The top (`rtm_top`) builds and checks the flits (CRC-16, go-back-N replay from
eight 128x64 SRAMs, an RX buffer in eight 64x64 SRAMs), trains the link,
gates six clock regions and holds the AHB-Lite registers. It is built in the
ASAP7 kit and timed at SS (0.63 V, 100 C), TT and FF.

![Routed rtm_top on the 6:1 outline: four partitions (blue) on the outer edge, the 16 SRAMs (orange) above them, registers green, logic grey, clock cells red](doc/images/rtm_top_6_final.png)

The picture is the routed top of run t14 (the top of c785b7e on run p12's
partition, `runs/top-t14.rst`), drawn by `make picture-rtm_top RUN=signoff
CHANNEL_RUN=signoff PICTURE_STAGE=6_final` in its clone. That top is not
signed off.

## Targets and results

The block is **not signed off**. Ten faults in reset, training, sleep and
the register crossings, and an eleventh found while testing them, were
mended in the RTL, and a second repair mended a sleep-request collision and
four RX channels broken at once (c785b7e, `runs/rtl-repair.rst`). The
second repair changed only the top's logic, so the partition of run p12 (run
m11's routed partition of 3c739e8 taken through the partition ECO,
`runs/partition-eco-p12.rst`) stands: `make signoff-rtm_channel` on it at
c785b7e is **SIGNOFF PASS** (27 checks, the lock N/A in the run's clone),
with p12's figures. The top of c785b7e, run t14, was built from synthesis
on p12's views and taken through the top ECO (`runs/top-t14.rst`). Its
sign-off fails on five checks, none of them functional timing, which now
passes at SS, TT and FF (setup +9.6 ps at SS): shift-mode setup at WC
(-35.2 ps, one scan_en path) and hold at BC (-0.2 ps), 2 M3 spacing
violations at g_channel[1], clock slew at one lock-up latch (115.6 ps at
TT), and the rtl check, which pairs no register with the second row of the
settings' mask copy, since the netlist names it as bits 136 and up of the
first. Faults (12 of 12) and the other 21 checks pass, and record stands on
its pending row. Top rows of the table name the run they come from. The
latest whole `make signoff` with a verdict is run m6, with the partition
SIGNOFF OPEN on its slack and the top SIGNOFF FAIL. The table gives the
newest figure for each target, and the [run history](runs/history.rst)
keeps the earlier ones.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Delivered payload, lower direction | at least 510.0 Gb/s | 510.0 Gb/s | bench, `+test=workload` (CI) | 0fd89ca |
| Flit port to stitch wires | at most 6 cycles | 6, asserted in every run | bench (CI) | 0fd89ca |
| Stitch wires to flit port | at most 16 cycles | 12 at DESKEW_DEPTH 2 (built), 14 at 4 (planned) | `make bench-depth4` | 0fd89ca |
| Wake, one region per cycle | all six within 8 cycles | 6 cycles on every wake cause, asserted | bench, `+test=sleep_wake` (CI) | 0fd89ca |
| One-sided core reset in mid-traffic | no stale, lost or extra flit | pass in both directions, both model counterexamples reproduced | bench, `+test=core_reset`, `+test=partner_reset` (CI) | 0fd89ca |
| Coverage, lines / branches | 90% / 90% | partition 96.7% / 98.3% (0fd89ca), top 97.9% / 97.1% (3f3c353) | `signoff --only coverage` (CI) | 0fd89ca, 3f3c353 |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | partition 30 of 30 / 20 of 20 (a73b745, with the deskew run's late echo on wire 83), top 29 of 30 / 18 of 20 (3f3c353, the same three survivors as on fda5fb6); every survivor has its reason | `signoff --only mutants` | a73b745, 3f3c353 |
| Each RTL mend caught by its test | every fault patch fails its run | 12 of 12 (the twelve patches of tb/faults/) | `signoff --only faults` | 3f3c353 |
| rtm_sync inputs from flip-flops | every synchronizer | pass at both levels (b26037a: 9 findings) | `make check-sync-sources` (CI) | 0fd89ca |
| Partition die area | at most 8,700 um2 | 8,135.8 um2 (152.184 x 53.460 um) | p12, sign-off | 3c739e8, a865848 |
| Top die area, aspect | at most 72,500 um2, 6:1 | 71,409 um2 (654.648 x 109.080 um), 6.0:1 | m1 and m2, sign-off | b9162e5, 3fe0cd6 |
| Partition utilization after placement | 52% within 2 points | 52.0% of logic cells | rtm_channel/signoff, `make check-rtm_channel` | e1c98fc |
| Channels between partitions | at most 12 um | 11.976 um | rtm_top/signoff, floorplan check | 99e3034 |
| Design size | corrected at RTL freeze | partition 30,554 cells synthesized, 29,319 placed; top 33,661 synthesized, 42,851 placed standard cells | release runs | ad1f1aa |
| Partition routing | no overflow, no DRC | 0 global-route overflow (m11), 0 router violations after the ECO; routing, DRC and LVS pass | p12, sign-off | 3c739e8, a865848 |
| Top routing | no overflow, no DRC | t14: 0 global-route overflow, 2 M3 spacing violations after the ECO (net10535 at g_channel[1]); DRC and LVS pass | t14, sign-off | c785b7e, 2e235a9 |
| Partition slack, func | no negative slack | met at SS, TT and FF: setup +0.6 ps, hold +0.5 ps at SS (both the TX window) | p12, sign-off | 3c739e8, a865848 |
| Stitch TX window, partition | within 20 ps | met: setup side +0.6 ps SS, +3.7 TT, +5.3 FF; hold side +0.5 ps SS, +5.3 TT, +3.3 FF | p12, sign-off | 3c739e8, a865848 |
| Partition hold and output hold, shift | no negative slack | met: +29.5 ps SS, +14.6 ps TT, +3.3 ps FF, after the ECO's touch-up on the extraction | p12, sign-off | 3c739e8, a865848 |
| Capture across the stitch, shift | no negative slack | +111.1 ps SS, +65.6 ps TT, +39.4 ps FF (m8's partition: -100.8, -78.0, -66.3) | pz, the specification's probe | 9061cb7 |
| Partition slew, every corner | at most 320 ps | pass (m11: 12 scan enable pins at 338.5 ps at FF behind a hold buffer of its shift-mode step) | p12, sign-off | 3c739e8, a865848 |
| Top slack, both modes | no negative slack | t14: functional setup +9.6 ps SS, +241.4 TT, +364.9 FF, hold +52.8 ps SS, +29.9 TT, +13.0 FF; shift-mode setup -35.2 ps at WC (1 endpoint, scan_en into g_channel[3]), shift-mode hold -0.2 ps at BC (2 endpoints). t12 on the RTL before: setup -106.1 ps at SS | t14, sign-off; t12 | c785b7e, 2e235a9 |
| Stitch TX window, top | within 25 ps | met at SS, TT and FF, +0.3 ps (e3: setup side +0.3 ps, hold side +0.1 ps at SS) | m6b, `signoff run --only` | 7b43934 |
| Port skew of the landing registers | 47.1 ps | 48.2 ps at FF, clocks check (m7: 52.0 ps at SS, the landing registers early) | m6b, `signoff run --only` | 7b43934 |
| core_clk insertion, partition | at most 595 ps | 185.0 ps SS, 136.3 ps FF from its pin | p12, `make measure-clocks-rtm_channel` | 3c739e8, a865848 |
| core_clk skew in a partition, every register | at most 80 ps | 70.3 ps SS, 60.6 ps FF | p12, `make measure-clocks-rtm_channel` | 3c739e8, a865848 |
| core_clk skew across the block | at most 100 ps | 113.4 ps SS, 88.4 ps FF (m7, with a lift window since reverted: 120.3 ps SS, 102.4 ps FF) | m6, `make measure-clocks` | f615dd5 |
| Gate arrival, six regional gates | within 250 ps | partitions 221.5 to 238.3 ps SS, 167.4 to 183.7 ps FF; flit-path gates 57.6 ps SS | m1, `make measure-clocks` | b9162e5 |
| core_clk insertion, block | at most 595 ps | 486.6 ps top registers, 384.2 to 402.4 ps partition registers, SS | m1, `make measure-clocks` | b9162e5 |
| Gated share | at least 90% | 90.7% (9,424 of 10,387) | release runs, `make measure-clocks` | ad1f1aa |
| rx_fwd_clk insertion and capture skew | 350 ps, 80 ps | 215.3 ps, 12.0 ps SS | p12, `make measure-clocks-rtm_channel` | 3c739e8, a865848 |
| Static IR drop, partition | 1.5% | 0.57% (4.0 mV) | p12, sign-off | 3c739e8, a865848 |
| Static IR drop, top | 1.5% | 1.04% (7.25 mV, the larger of VDD and VSS) | t14, sign-off | c785b7e, 2e235a9 |
| Clock slew at TT, top | at most 60 ps | 115.6 ps on 4 pins, the worst scan_lockup_16_0/CLK (t12: 39.6 ps) | t14, sign-off | c785b7e, 2e235a9 |
| Power, workload window | none | partition 15.77 mW (p12); block 241.7 mW with each partition copy at its own run's power (t14) | p12 and t14, sign-off | a865848, 2e235a9 |
| Scan shift through the partition's 4 chains | pass | pass; `make check-rtm_channel` passes too | p12, `make sim-scan-rtm_channel` | 3c739e8, a865848 |
| Own checks on the top's final netlist | pass | pin mating, SLVT share, scan shift of 20 chains, four-state reset, the floorplan checks, the DESKEW_DEPTH 4 bench and wake stagger pass (Verilator build 212 s, simulation 160 s); flat timing and block skew fail (their own rows) | m2, `make signoff` | 3fe0cd6 |
| Flat timing of both netlists | no negative slack | func setup -24.3 ps SS, func hold -0.1 ps FF, shift hold -120.4 ps SS | m6, `make measure-timing` | f615dd5 |
| Partition input transitions at the top | within the views' 80 ps budget | 0 pins over (e3, before the budget: 580 pins, up to 1,504.6 ps) | m6, `make measure-timing` | f615dd5 |
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 27 checks pass, the record check against runs/signoff.csv (written by pw2) among them; again at c785b7e with the same figures | p12, `make signoff-rtm_channel` | 3c739e8, a865848, c785b7e |
| Sign-off, top | SIGNOFF PASS | SIGNOFF FAIL (t14): slack (shift mode only), routing (2 spacing violations), clocks (slew at one lock-up latch), rtl (register names of one mask row), and placement, drc and lvs only on t12's pending rows with nothing under them (now removed); record open; 22 checks pass, levels and faults (12 of 12) among them | t14, `make signoff-rtm_top` | c785b7e, 2e235a9 |

![Routed rtm_channel on the 6:1 outline: launch registers and port buffers in rows along the south-west edge, registers green, logic grey, clock cells red](doc/images/rtm_channel_6_final.png)

The picture is the routed partition of run p12 (run m11's routed partition
of 3c739e8 after the ECO of a865848, `runs/partition-eco-p12.rst`), drawn
by `make picture-rtm_channel RUN=signoff PICTURE_STAGE=6_final` in its
clone.

## What is closed and what is open

Closed:

- The specification, the interface page, the design review (findings F1
  to F5) and the models. Both Murphi models pass and still find each
  earlier rule's counterexample (`make model`, outside CI).
- The renumbered flag after a one-sided core reset. The RTL follows the
  message model's rule, and the testbench reproduces both counterexamples.
  `signoff run --only lock,design,bench,coverage,mutants` passes at both
  levels.
- The RTL repair of `runs/rtl-repair.rst`: each fault has a bench step
  that failed on the RTL before its mend, and a patch in tb/faults/ that
  undoes the mend, which the top's sign-off plants and its step must catch
  (`signoff run --only faults`). The steps are folded into the twelve runs
  that sign-off's design check allows. `make check-sync-sources` holds every
  rtm_sync input to a flip-flop in the RTL as written, in CI.
- The 6:1 outline at both levels, held by the floorplan check in CI.
- The partition of the repaired RTL, SIGNOFF PASS in run p12 on its 27
  checks, crossings, equivalence and gate-level simulation included. Its
  ECO now repairs functional setup first, keeps each shift-mode delay cell
  within its pin's functional setup slack, splits clock leaves over 50 um,
  routes again in a new session after a stop, and ends with a shift-mode
  hold touch-up timed on the extraction of the routed ECO. Note that the TX
  window's margin is small (+0.5 ps at SS), because each pin has only 5.5
  to 7.6 ps between the two sides of its window at SS and the ECO moves
  pins in flavour steps of 3 to 9 ps (a leaf's flavour moves 17 pins
  together).
- The top's die area, scan_in port buffers, routing, electrical check, IR
  drop, clock slew at TT and stitch TX window, and the status snapshot's
  paths, bounded with their reason in the constraints.
- Hand-off views with an abstract read-back check, one-corner Liberty views
  compared with flat timing, and a manifest.
- The top's shift mode through the partition's own shift-mode views. The
  shift mode runs on corners of its own (WC, TC and BC), where the
  partition's views hold core_clk on every register, so no partition pin is
  left without a clock (37c47fb, checked by `signoff run --early` on CI's
  top).
- CI within about 27 minutes (all 9 steps passed in 1,629 s on a clean clone
  of 3f3c353, beside run t14's ECO).

Open (each stands in `signoff/pending` or the run records):

- Top slack in run m6: setup -25.3 ps at SS from the port flit_out_credit
  into u_clock_ctrl.u_credits.count, and hold -0.1 ps at FF in both modes
  (u_training.g_rx[1].u_decoder.history[3] to history[4]). The clock lift
  takes the capture registers' clock 23 to 26 ps earlier, while the ECO
  timed the port's budget from the mean clock arrival. A third round with
  budgets from the extracted tree met both (run m6b) but failed port skew
  at FF, and `make signoff` now repairs in three rounds.
- Block core_clk skew: 113.4 ps at SS against 100 in run m6. The
  partitions' launch spines start at 314.8 ps and the top's registers end
  at 428.2 ps (u_training.g_rx[3].u_decoder.ones[6]). The latest registers
  hung on one upper net of the ungated tap that carried 13 leaf buffers
  over a long wire. The ECO now cuts such nets into runs ahead of the lift
  (ee1296a). In run t9u, on a top built on m9's partition, a probe after
  the first ECO round put the top's registers at 329.4 to 411.8 ps at SS
  (441.9 ps latest before the ECO), which with the partition's own spread
  comes to about 90.6 ps at SS and 98.9 ps at FF across the block
  (`runs/top-clock-t9u.rst`). `make measure-clocks` has not yet measured
  such a top.
- Flat timing in run m6: setup -24.3 ps at SS (39 endpoints), hold -0.1 ps
  at FF, and shift-mode hold -120.4 ps at SS and -91.9 ps at FF on the
  capture across the stitch. The partition flow of pz, pw and pw2 brings
  that capture to +111.1 ps at SS. Runs t9 and t9u built a top on that
  partition, and neither reached flat timing.
- The top of the repaired RTL. Run t12 failed its sign-off on stitch RX
  setup (-106.1 ps at SS) and on 125 overlapping cells. Run t14, the top of
  the second repair, ran with the shift-mode step that keeps each delay
  cell within its endpoint's functional setup slack and with resized FIRM
  port buffers freed for the legalizer: functional timing passes at SS, TT
  and FF and the overlaps are gone. It still fails shift-mode setup at WC
  (-35.2 ps, scan_en into g_channel[3]) and hold at BC (-0.2 ps), 2 M3
  spacing violations at g_channel[1], clock slew at one lock-up latch
  (115.6 ps at TT), and the rtl check's pairing of the mask copy's second
  row (`runs/top-t14.rst`).
- A whole `make signoff` of the commit at hand. Run m6 was resumed after
  ODB-0359 (fixed in f615dd5), m7 and m8 have no verdict, m9 was stopped
  at the top's synthesis once its partition had signed off, and p12 is
  m11's routed partition taken through an ECO that was written on it.

## Release 1.0

Release 1.0 is the commit that carries this section, and the block is not
signed off in it. Its hand-off rests on run m2's partition (SIGNOFF OPEN on
the TX window at SS and the capture across the stitch) and run e3's top
(open only on the clock slew at TT, the two tool rows and the partition's
level, with block skew and flat timing failing). `make handoff RUN=e3
CHANNEL_RUN=signoff` ran to the end (18 views and 3 reports). Runs m6 and
m7 are newer, but m6's top is SIGNOFF FAIL and m7 stopped before its
verdict with a worse block skew, and the partition flow of pz, pw and pw2
has seen neither `make signoff` nor `make handoff`. Every item in
`signoff/pending` stays open in this release.

## Using it

The project needs these installed tools: the `signoff` command (the project's
sign-off; only its SIGNOFF PASS signs a level off), OpenROAD-flow-scripts at
`$FLOW_HOME` with the ASAP7 platform, Yosys with `read_slang`, OpenROAD,
OpenSTA, Verilator 5, Icarus Verilog, Python 3 with the `klayout` module for
the layout pictures and the hand-off GDS check, and `rumur` (Debian package)
for `make model`.

| Command | What it does |
|---|---|
| `bash .ci/run` | The CI test: reference model self-test, the synchronizer source check, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the partition through global placement with its placement and floorplan checks, views of that partition, synthesis of the top, and `signoff run --early` at both levels |
| `make signoff SIGNOFF_RUN=signoff` | Every level from a clean build folder to GDS, both sign-off runs and the own checks, into `build/LEVEL/signoff` and `build/signoff/LEVEL` |
| `make synth-rtm_channel floorplan-rtm_channel place-rtm_channel cts-rtm_channel route-rtm_channel RUN=signoff NUM_CORES=8` | The partition through routing, one stage at a time, as `make signoff` runs it |
| `make eco-rtm_channel RUN=signoff` | The partition's ECO on its routed database: the receive tree's scan leg, functional setup repair, shift-mode hold repair (repair_timing on the scan pins, delay cells within each other pin's functional setup slack), the drive step with the clock leaf split, the stitch TX window (branch cells, each spine leaf's flavour, and each pin's launch register and port buffer flavour, timed at SS, TT and FF), routing with retries in a new session, the slew step, a shift-mode hold touch-up on the extraction, then fill, final reports and GDS |
| `make views-rtm_channel RUN=signoff ABSTRACT_SOURCE=6_final` | The partition's LEF and Liberty views of both modes, one corner and mode a session |
| `make synth-rtm_top floorplan-rtm_top place-rtm_top cts-rtm_top route-rtm_top RUN=signoff CHANNEL_RUN=signoff NUM_CORES=8` | The top with that partition's views (the top's clock step is flow/rtm_top/cts.tcl) |
| `make eco-rtm_top RUN=signoff CHANNEL_RUN=signoff` | The top's ECO: routing of any leftover violation and of signal nets beside the trunk's wide wires, two rounds of extraction, shift-mode hold repair (the registers behind the regional gates included) and slew, setup and hold repair with the clock-leaf split and the paired clock buffers moved onto supply straps, the stitch port buffers' flavours for the TX window, the trunk clearance again, then fill, final reports and GDS |
| `make signoff-rtm_channel RUN=signoff`, `make signoff-rtm_top RUN=signoff CHANNEL_RUN=signoff` | The sign-off runs, into `build/signoff/LEVEL` |
| `make check-LEVEL`, `make report-LEVEL` | The floorplan and scan check, and placed timing at SS |
| `make check-sync-sources` | Every rtm_sync data input comes straight from a flip-flop in the RTL as written, at both levels |
| `make measure RUN=.. CHANNEL_RUN=..`, `make measure-trunk` | Clock trees (every core_clk register), flat timing, SLVT share, pin mating and the trunk's stages from the final databases |
| `make sim-scan-LEVEL`, `make sim-reset`, `make sim-wake` | Scan shift, four-state reset and wake stagger on the final netlists |
| `make bench-depth4` | The receive latency at DESKEW_DEPTH 4 and 2 |
| `make handoff RUN=.. CHANNEL_RUN=..` | The hand-off views into `build/handoff/RUN` |
| `make picture-LEVEL RUN=.. PICTURE_STAGE=..` | The layout pictures |
| `make model` | The Murphi models and the reference model's self-test |

`build/` is a working folder that the flow fills; make it a link to a cache
folder if you like. The documents are in `doc/`: the specification, the
interface, the floorplan, the clock trees (with the trunk plan), verification,
measurements, the models, the design review and the integration guide. The
run records are in `runs/`.

The two core clocks of the turned blocks share the die's reference, so the
design assumes them mesochronous. A frequency offset is outside the design, and
a receive FIFO that drifts out of range raises its flag and retrains the link.
