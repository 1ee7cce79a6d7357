# Bombazine-RTM

Bombazine-RTM is a reticle-stitch link retimer with lane sparing. It carries
512-bit flits between the mesh router of one reticle field and a mirrored copy
of itself across the stitch line, one flit per cycle in each direction at
1.0625 GHz. Four channel partitions (`rtm_channel`) of 136 wires each spare up
to 8 failed wires, deskew, check PRBS patterns and cross into the core clock;
the top (`rtm_top`) builds and checks the flits (CRC-16, go-back-N replay from
eight 128x64 SRAMs, an RX buffer in eight 64x64 SRAMs), trains the link,
gates six clock regions and holds the AHB-Lite registers. It is built in the
ASAP7 kit, timed at SS (0.63 V, 100 C).

![Routed rtm_top: four partitions (blue) on the outer edge, the 16 SRAMs (orange) 13.8 um above them, registers green, logic grey, clock cells red](doc/images/rtm_top_6_final.png)

The picture is the routed top of run `build/rtm_top/t3` (commit 75faa19, with
the partition of run r4), drawn by `make picture-rtm_top RUN=t3 CHANNEL_RUN=r4
PICTURE_STAGE=6_final`.

## Targets and results

The block is **not signed off**. The partition has been routed to GDS and
run whole through `signoff`. The top has been routed to GDS (run t3) and
its slack and clocks were judged by `signoff --only slack,clocks`; its
whole sign-off run has not been made.
Figures below name the run and the commit of the sources they came from; a
dash means not measured yet.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Delivered payload, lower direction | at least 510.0 Gb/s | 510.0 Gb/s | bench, `+test=workload` | 7e79a95 |
| Flit port to stitch wires | at most 6 cycles | 6, asserted in every run | bench | 7e79a95 |
| Stitch wires to flit port | at most 16 cycles | 12 (13 under phase wander), asserted | bench, `+test=workload`, `+test=wander` | 7e79a95 |
| Wake, one region per cycle | all six within 8 cycles | 6 cycles on every wake cause, asserted | bench, `+test=sleep_wake` | 7e79a95 |
| Coverage, lines / branches | 90% / 90% | partition 96.6% / 98.3%, top 98.0% / 96.9% | `signoff --only coverage`, 12 runs | 7e79a95 |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | partition 30 of 30 / 18 of 20, top 29 of 30 / 17 of 20 | `signoff --only mutants` | 7e79a95 |
| Partition size | plan 22,000 cells | 30,554 synthesized, 29,792 placed (35% over) | rtm_channel/r4, sign-off | 75faa19 |
| Top size | plan 16,000 cells | 32,852 synthesized, with 4 partitions and 16 SRAMs | rtm_top/t3 | 75faa19 |
| Partition utilization | 52% | 47.8% after routing | rtm_channel/r4, sign-off | 75faa19 |
| Die | not locked | 550.008 x 126.9 um, partitions 126.024 x 73.98 um | rtm_top/t3 | 75faa19 |
| Channels between partitions | at most 12 um | 11.976 um | rtm_top/t3, floorplan check | 75faa19 |
| Partition routing | no overflow, no DRC | overflow 0, 0 violations, `routing`, `drc` and `lvs` pass | rtm_channel/r4, sign-off | 337e89d |
| Top routing | no overflow, no DRC | global route overflow 0; detailed routing ended with 6 Rect Only violations on M5 on two double-width trunk nets; GDS written | rtm_top/t3 | 75faa19 |
| Stitch TX window, top | within 25 ps | -3.5 ps at SS (132 endpoints), -0.3 ps at TT, met at FF | rtm_top/t3, `signoff --only slack,clocks` | 1957a72 |
| Top slack, func | no negative slack | setup -94.8 ps at SS (status snapshot, 48 endpoints), hold -7.4 ps at FF (framer into the partitions, 39) | as above | 1957a72 |
| Top hold, shift | no negative slack | -361.4 ps at SS (settings into the forced-mask copy, 890 endpoints) | as above | 1957a72 |
| Flat timing, both netlists | no negative slack | func setup -79.4 ps SS, hold -12.9 ps FF; shift hold -326.1 ps SS | rtm_top/t3 + rtm_channel/r4, `make measure-timing` | 1957a72 |
| core_clk insertion, block | at most 595 ps | 497.6 ps top registers, 440.2 to 476.9 ps partition registers, SS | as below | 1957a72 |
| core_clk skew across the block | at most 100 ps | 148.2 ps SS, 124.4 ps FF (9,839 flip-flops) | rtm_top/t3 + rtm_channel/r4, `make measure-clocks` | 1957a72 |
| Gate arrival, block | within 250 ps | flit-path gates 152.6 ps; partitions 225.7 to 260.9 ps (channels 0 and 2 over) at SS | as above | 1957a72 |
| Pin mating with the turned copy | every stitch pin | 4 x 137 of 137 mated on M5 tracks | rtm_top/t3, `make measure-pins` | 1957a72 |
| SLVT share | at most 25% of cells | partition 10.1%, top 8.5%, block 9.7% | rtm_channel/r4 final, rtm_top/t3 global route, `scripts/measure/slvt_share.tcl` | 75faa19 |
| Stitch TX window, partition (SS) | within 20 ps | setup side -9.5 ps, hold side +5.6 ps at sign-off (121 endpoints miss) | rtm_channel/r4, sign-off | 337e89d |
| Partition register slack, func | no negative slack | setup and hold met at SS, TT and FF (hold +5.6 ps at SS) | rtm_channel/r4, sign-off | 337e89d |
| Partition hold, shift | no negative slack | -151.3 ps at SS (166 endpoints between the trees), stitch outputs -216.1 ps | rtm_channel/r4, sign-off | 337e89d |
| core_clk insertion, partition | at most 595 ps | 255.7 ps SS, 185.5 ps FF | rtm_channel/r4, `make measure-clocks-rtm_channel` | 337e89d |
| core_clk skew in a partition | at most 80 ps | 47.0 ps SS, 55.5 ps FF (tree registers; launch spine apart, 9.4 ps) | as above | 337e89d |
| Gate arrival, partition | within 250 ps | 42.5 ps SS | as above | 337e89d |
| Gated share | at least 90% | 90.7% for the block (9,422 of 10,383), 98.9% in a partition | rtm_top/t3 + rtm_channel/r4, `make measure-clocks` | 1957a72 |
| rx_fwd_clk insertion and capture skew | 350 ps, 80 ps | 220.3 ps, 5.7 ps SS | rtm_channel/r4 | 337e89d |
| Scan shift through the partition's 4 chains | pass | pass | rtm_channel/r4, `make sim-scan-rtm_channel` | 337e89d |
| Scan shift through the top's 20 chains | pass | pass (partitions as their final netlists) | rtm_top/t3 + rtm_channel/r4, `make sim-scan-rtm_top` | 1957a72 |
| No control output unknown after reset | four-state simulation | pass | rtm_top/t3 + rtm_channel/r4, `make sim-reset` | 1957a72 |
| Wake stagger on the final netlists | all six within 8 cycles | 10 wakes, each 6 cycles, no gate closed again | rtm_top/t3 + rtm_channel/r4, `make sim-wake` | 1957a72 |
| Floorplan and scan check, placed top | pass | pass | rtm_top/t3 at placement, `make check-rtm_top CHECK_STAGE=3_place` | 75faa19 |
| Static IR drop, partition | 1.5% | 0.59% | rtm_channel/r4, sign-off | 337e89d |
| Power, partition, workload window | none | 19.1 mW (8.2 mW clock) | rtm_channel/r4, sign-off | 337e89d |
| Sign-off | SIGNOFF PASS at both levels | partition: FAIL (only pending rows that no longer match, since removed) with slack open; top: whole run not made, slack and clocks fail | rtm_channel/r4, rtm_top/t3 | 1957a72 |

![Routed rtm_channel: launch registers and port buffers in rows along the south-west edge, registers green, logic grey, clock cells red](doc/images/rtm_channel_6_final.png)

The picture is the routed partition of run `build/rtm_channel/r4`, drawn by
`make picture-rtm_channel RUN=r4 PICTURE_STAGE=6_final`.

## What is closed and what is open

Closed:

- The specification, the interface page, the review table and the models
  (`doc/`, `model/`). Both Murphi models pass with the specified rules and
  find the expected counterexample with each earlier rule (`make model`,
  outside CI).
- The RTL of every unit of both levels, frozen at commit 7a9aa01 (the
  specification's RTL freeze section), and the top-level testbench with 12
  runs. `signoff run --only lock,design,bench,coverage,mutants` passes at
  both levels in CI.
- Constraints for both levels and both modes, the flow to GDS with the
  launch spine, the clock trunk, scan chains stitched by location and a
  scripted ECO stage (`doc/clocking.rst`).
- The partition routed to GDS with no DRC violation, and its whole sign-off
  run recorded (`runs/full-pass.rst`, `runs/signoff.csv`). Its core_clk
  tree skew, port skew, clock figures, IR drop and scan shift pass.
- The block's gated share of core_clk flip-flops (90.7% on the routed
  databases), the 6-cycle wake, pin mating with the turned copy, the SLVT
  share and core_clk insertion.
- The top's floorplan at global routing: stitch port buffers under their
  pins and a 13.8 um channel between the partitions and the SRAMs, which
  took global routing from 42,484 overflows to none.

Open (each stands in `signoff/pending` or the run records):

- The top: its whole sign-off run, its 6 routing violations on two
  double-width trunk nets (a routing ECO that drops their rule is
  scripted, flow/rtm_top/eco_route.tcl), its slack through the partition
  views (setup -94.8 ps, functional hold -7.4 ps, shift hold -361.4 ps),
  core_clk skew across the block (148.2 ps against 100), the gate arrival
  of partitions 0 and 2 (up to 260.9 ps against 250) and flat timing. The
  scan shift, four-state reset and wake simulations of the final netlists
  pass.
- The stitch TX window at the partition's sign-off: the setup side misses
  by 9.5 ps at SS while the hold side has 5.6 ps, so the wires and their
  forwarded clock spread 3.9 ps wider than the window. The project's own
  window check reads about 13 ps more generously and cannot stand in.
- Shift mode in the partition: hold between the core and receive trees
  (-151.3 ps at SS) and the stitch outputs against the scan clock's mean
  (-216.1 ps). A shift-mode hold ECO on the routed database left 38 routing
  violations and is off.
- The top's shift mode cannot be judged through the partition's timing view,
  which is written in functional mode (`signoff/pending`).
- The partition is 35% over its planned 22,000 cells and the top holds
  about twice its planned 16,000, so the die is 550.008 x 126.9 um
  (4.3 : 1) rather than the planned 6 : 1 strip.
- Two fresh-flag cases that the message model finds after a core reset of one
  side are not covered by the design (specification, Open points).
- Three control mutants survive at the top and two at the partition, within
  the bars; each is listed in `runs/bench-and-mutants.rst`.

## Using it

The project needs these installed tools: the `signoff` command (the project's
sign-off; only its SIGNOFF PASS signs a level off), OpenROAD-flow-scripts at
`$FLOW_HOME` with the ASAP7 platform, Yosys with `read_slang`, OpenROAD,
OpenSTA, Verilator 5, Icarus Verilog, Python 3 with the `klayout` module for
the layout picture, and `rumur` (Debian package) for `make model`.

| Command | What it does |
|---|---|
| `bash .ci/run` | The CI test: reference model self-test, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the partition through global placement with its placement and floorplan checks, views of that partition, synthesis of the top, and `signoff run --early` at both levels |
| `make place-rtm_channel cts-rtm_channel route-rtm_channel RUN=r4` | Synthesis through routing of the partition into `build/rtm_channel/r4` |
| `make eco-rtm_channel RUN=r4` | The stitch TX window ECO on the routed partition, then fill, final reports and GDS |
| `make views-rtm_channel RUN=r4 ABSTRACT_SOURCE=6_final` | The partition's LEF and Liberty views, one corner a session |
| `make place-rtm_top cts-rtm_top route-rtm_top RUN=t3 CHANNEL_RUN=r4` | The top with that partition's views |
| `make report-LEVEL`, `make check-LEVEL` | Placed timing at SS, and the floorplan and scan check |
| `make measure RUN=.. CHANNEL_RUN=..` | Clock trees, flat timing, SLVT share and pin mating from the final databases |
| `make sim-scan-LEVEL`, `make sim-reset`, `make sim-wake` | Scan shift, four-state reset and wake stagger on the final netlists |
| `make signoff SIGNOFF_RUN=name` | Every level from a clean checkout to GDS, both sign-off runs and the own checks |
| `make picture-LEVEL RUN=.. PICTURE_STAGE=..` | The layout pictures |
| `make model` | The Murphi models and the reference model's self-test |
| `signoff run signoff/rtm_top.toml --only bench` | The testbench's 12 runs |

`build/` is a working folder that the flow fills; make it a link to a cache
folder if you like. The documents are in `doc/`: the specification, the
interface, the floorplan, verification, the models and the design review. The
run records are in `runs/`.

The two core clocks of the mirrored blocks share the die's reference, so the
design assumes them mesochronous. A frequency offset is outside the design, and
a receive FIFO that drifts out of range raises its flag and retrains the link.
