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

The picture is the routed top of run t15 (the top of 14dde56 on run p12's
partition, `runs/top-t15.rst`), drawn by `make picture-rtm_top RUN=signoff
CHANNEL_RUN=signoff PICTURE_STAGE=6_final` in its clone.

## Targets and results

Both levels are **signed off** by the `signoff` command, each in a run of
its own. Ten faults in reset, training, sleep and the register crossings,
and an eleventh found while testing them, were mended in the RTL. A second
repair mended a sleep-request collision and four RX channels broken at
once, and a third mended the late count for unfinished engines, which had
failed every channel of a healthy link while the partner waited in its
ALIGN phase or restarted its training (`runs/rtl-repair.rst`). The repairs
changed only the top's logic, so the partition of run p12 (run m11's routed
partition of 3c739e8 taken through the partition ECO,
`runs/partition-eco-p12.rst`) stands: `signoff run
signoff/rtm_channel.toml` on it at 547e730 is **SIGNOFF PASS** (27 checks).
The top of the third repair, run t15, was built from synthesis on p12's
views and taken through the top ECO, which now gives the partitions' scan
enables a branch of their own and adds clock repeaters where a chain is too
long (`runs/top-t15.rst`). Its sign-off at 0f4a845, with `--record`, is
**SIGNOFF PASS** (29 checks), and at 547e730, with the bench steps that
the mutants check asked for, **SIGNOFF PASS** on all 30 checks that apply,
13 of 13 faults and the record among them. The lock check is N/A in the
runs' clones. The whole `make signoff`, which builds
both levels from a clean build folder, has not run on this RTL: the latest
with a verdict is run m6, with the partition SIGNOFF OPEN on its slack and
the top SIGNOFF FAIL. Block skew and flat timing, the project's own
measures, are still open (their rows). Top rows of the table name the run
they come from. The table gives the newest figure for each target, and the
[run history](runs/history.rst) keeps the earlier ones.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Delivered payload, lower direction | at least 510.0 Gb/s | 510.0 Gb/s | bench, `+test=workload` (CI) | 0fd89ca |
| Flit port to stitch wires | at most 6 cycles | 6, asserted in every run | bench (CI) | 0fd89ca |
| Stitch wires to flit port | at most 16 cycles | 12 at DESKEW_DEPTH 2 (built), 14 at 4 (planned) | `make bench-depth4` | 0fd89ca |
| Wake, one region per cycle | all six within 8 cycles | 6 cycles on every wake cause, asserted | bench, `+test=sleep_wake` (CI) | 0fd89ca |
| One-sided core reset in mid-traffic | no stale, lost or extra flit | pass in both directions, both model counterexamples reproduced | bench, `+test=core_reset`, `+test=partner_reset` (CI) | 0fd89ca |
| Coverage, lines / branches | 90% / 90% | partition 96.7% / 98.3% (0fd89ca), top 97.99% / 97.15% (t15 sign-off, 547e730) | `signoff --only coverage` (CI) | 0fd89ca, 547e730 |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | partition 30 of 30 / 20 of 20 (a73b745, with the deskew run's late echo on wire 83), top 29 of 30 / 17 of 20 with one control mutant proved equivalent (t15 sign-off at 547e730, the same three survivors as t14; a fourth, in the new markers detector, got a better test); every survivor has its reason | t15, sign-off | a73b745, 547e730 |
| Each RTL mend caught by its test | every fault patch fails its run | 13 of 13 (the thirteen patches of tb/faults/) | t15, sign-off | 547e730 |
| rtm_sync inputs from flip-flops | every synchronizer | pass at both levels (b26037a: 9 findings) | `make check-sync-sources` (CI) | 0fd89ca |
| Partition die area | at most 8,700 um2 | 8,135.8 um2 (152.184 x 53.460 um) | p12, sign-off | 3c739e8, a865848 |
| Top die area, aspect | at most 72,500 um2, 6:1 | 71,409 um2 (654.648 x 109.080 um), 6.0:1 | m1 and m2, sign-off | b9162e5, 3fe0cd6 |
| Partition utilization after placement | 52% within 2 points | 52.0% of logic cells | rtm_channel/signoff, `make check-rtm_channel` | e1c98fc |
| Channels between partitions | at most 12 um | 11.976 um | rtm_top/signoff, floorplan check | 99e3034 |
| Design size | corrected at RTL freeze | partition 30,554 cells synthesized, 29,319 placed; top 33,661 synthesized, 42,851 placed standard cells | release runs | ad1f1aa |
| Partition routing | no overflow, no DRC | 0 global-route overflow (m11), 0 router violations after the ECO; routing, DRC and LVS pass | p12, sign-off | 3c739e8, a865848 |
| Top routing | no overflow, no DRC | t15: 0 global-route overflow (13.4% usage), 0 router violations after the ECO; routing, DRC and LVS pass | t15, sign-off | 14dde56, 29f2ab7 |
| Partition slack, func | no negative slack | met at SS, TT and FF: setup +0.6 ps, hold +0.5 ps at SS (both the TX window) | p12, sign-off | 3c739e8, a865848 |
| Stitch TX window, partition | within 20 ps | met: setup side +0.6 ps SS, +3.7 TT, +5.3 FF; hold side +0.5 ps SS, +5.3 TT, +3.3 FF | p12, sign-off | 3c739e8, a865848 |
| Partition hold and output hold, shift | no negative slack | met: +29.5 ps SS, +14.6 ps TT, +3.3 ps FF, after the ECO's touch-up on the extraction | p12, sign-off | 3c739e8, a865848 |
| Capture across the stitch, shift | no negative slack | +111.1 ps SS, +65.6 ps TT, +39.4 ps FF (m8's partition: -100.8, -78.0, -66.3) | pz, the specification's probe | 9061cb7 |
| Partition slew, every corner | at most 320 ps | pass (m11: 12 scan enable pins at 338.5 ps at FF behind a hold buffer of its shift-mode step) | p12, sign-off | 3c739e8, a865848 |
| Top slack, both modes | no negative slack | t15: functional setup +0.3 ps SS (the stitch TX window's output check; +4.8 ps register to register), +5.7 TT, +7.5 FF; hold +0.6 ps SS, +6.3 TT, +8.0 FF; shift-mode setup +377.4 ps WC, hold +15.5 ps WC, +17.2 TC, +10.6 BC. t14 on the RTL before: shift-mode setup -35.2 ps at WC | t15, sign-off | 14dde56, 29f2ab7 |
| Stitch TX window, top | within 25 ps | met at SS, TT and FF, +0.3 ps (e3: setup side +0.3 ps, hold side +0.1 ps at SS) | m6b, `signoff run --only` | 7b43934 |
| Port skew of the landing registers | 47.1 ps | 48.2 ps at FF, clocks check (m7: 52.0 ps at SS, the landing registers early) | m6b, `signoff run --only` | 7b43934 |
| core_clk insertion, partition | at most 595 ps | 185.0 ps SS, 136.3 ps FF from its pin | p12, `make measure-clocks-rtm_channel` | 3c739e8, a865848 |
| core_clk skew in a partition, every register | at most 80 ps | 70.3 ps SS, 60.6 ps FF | p12, `make measure-clocks-rtm_channel` | 3c739e8, a865848 |
| core_clk skew across the block | at most 100 ps | 126.6 ps SS, 95.7 ps FF; the latest register is u_training.fifo_flag_seen[0] at 444.3 ps SS behind a chain of clock repeaters (m6: 113.4 ps SS, 88.4 ps FF) | t15, `make measure-clocks` | 14dde56, 29f2ab7 |
| Gate arrival, six regional gates | within 250 ps | partitions 219.0 to 238.8 ps SS, 165.3 to 184.0 ps FF; flit-path gates 57.5 ps SS | t15, `make measure-clocks` | 14dde56, 29f2ab7 |
| core_clk insertion, block | at most 595 ps | 444.3 ps top registers, 388.1 to 408.2 ps partition registers, SS | t15, `make measure-clocks` | 14dde56, 29f2ab7 |
| Gated share | at least 90% | 91.0% (10,042 of 11,035) | t15, `make measure-clocks` | 14dde56, 29f2ab7 |
| rx_fwd_clk insertion and capture skew | 350 ps, 80 ps | 215.3 ps, 12.0 ps SS | p12, `make measure-clocks-rtm_channel` | 3c739e8, a865848 |
| Static IR drop, partition | 1.5% | 0.57% (4.0 mV) | p12, sign-off | 3c739e8, a865848 |
| Static IR drop, top | 1.5% | 1.19% (8.35 mV, VDD) | t15, sign-off | 14dde56, 29f2ab7 |
| Clock slew at TT, top | at most 60 ps | 45.4 ps (t14: 115.6 ps at a lock-up latch) | t15, sign-off | 14dde56, 29f2ab7 |
| Power, workload window | none | partition 15.77 mW (p12); block 242.5 mW with each partition copy at its own run's power (t15) | p12 and t15, sign-off | a865848, 29f2ab7 |
| Scan shift through the partition's 4 chains | pass | pass; `make check-rtm_channel` passes too | p12, `make sim-scan-rtm_channel` | 3c739e8, a865848 |
| Own checks on the top's final netlist | pass | pin mating, SLVT share, scan shift of 20 chains, four-state reset, the floorplan checks, wake stagger (netlist build 631 s, simulation 349 s), the DESKEW_DEPTH 4 bench (14 cycles at depth 4, 12 at 2) and the synchronizer sources pass; flat timing and block skew fail (their own rows) | t15, each target in its clone | 14dde56, 29f2ab7, 547e730 |
| Flat timing of both netlists | no negative slack | func setup -4.5 ps SS (181 endpoints, stitch RX into g_channel[0]'s capture and stitch TX outputs), shift hold -12.9 ps FF (scan_out[19]); the rest met (m6: -24.3 ps setup SS, -120.4 ps shift hold SS) | t15, `make measure-timing` | 14dde56, 29f2ab7 |
| Partition input transitions at the top | within the views' 80 ps budget | 0 pins over in both modes and corners (e3, before the budget: 580 pins, up to 1,504.6 ps) | t15, `make measure-timing` | 14dde56, 29f2ab7 |
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 27 checks pass, the record check against runs/signoff.csv (written by pw2) among them; again at 9054c43 and, in t15's clone, at 0f4a845 and 547e730, with the same figures | p12, `signoff run signoff/rtm_channel.toml` | 3c739e8, a865848, 547e730 |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS (t15), 30 checks pass at 547e730, record, levels, rtl and faults (13 of 13) among them; at 0f4a845 with `--record`, 29 (record N/A); the first try at df8ed5c failed on the renamed mask copy's crossing entry and a partition verdict missing from the clone | t15, `signoff run signoff/rtm_top.toml` in its clone | 14dde56, 29f2ab7, 547e730 |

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
- The top of the repaired RTL, run t15: SIGNOFF PASS at both levels, each
  in a run of its own in the run's clone (`runs/top-t15.rst`). Runs t12 and
  t14 before it failed on stitch RX setup and overlaps (t12), and on
  shift-mode slack, two spacing violations, one clock slew and the mask
  copy's register names (t14).
- CI within about 21 minutes (all 9 steps passed in 1,242 s on a clean clone
  of 547e730, beside run t15's sign-off).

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
- A whole `make signoff` of the commit at hand. Run m6 was resumed after
  ODB-0359 (fixed in f615dd5), m7 and m8 have no verdict, m9 was stopped
  at the top's synthesis once its partition had signed off, and p12 is
  m11's routed partition taken through an ECO that was written on it. Run
  t15 ran the top's make targets, synthesis to ECO without a stop, in its
  clone on a copy of p12's partition.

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
