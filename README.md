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

The picture is the routed top of run `build/rtm_top/t6` with the partitions
of run `build/rtm_channel/p2` (commit 60a496d), drawn by `make
picture-rtm_top RUN=t6 CHANNEL_RUN=p2 PICTURE_STAGE=6_final`.

## Targets and results

The block is **not signed off**. Both levels have been built to GDS on the
6:1 outline and run whole through `signoff`: the partition (run p2) is
SIGNOFF OPEN with its slack and one electrical item open, and the top (run
t6) is SIGNOFF FAIL in its recorded whole run: besides the misses listed, three rows were added only after that run began (the partitions' scan_in pins in shift mode, the scan_in port buffers and crossing), and three shift-mode rows had nothing left under them. Every miss stands in `signoff/pending` with its figure,
and the runs are recorded in `runs/signoff.csv` and `runs/outline.rst`.
Figures name the run and the commit of the sources that made them; the
runs of this release were built stage by stage with the make targets
below, not by one `make signoff`.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Delivered payload, lower direction | at least 510.0 Gb/s | 510.0 Gb/s | bench, `+test=workload` | c135ea7 |
| Flit port to stitch wires | at most 6 cycles | 6, asserted in every run | bench | c135ea7 |
| Stitch wires to flit port | at most 16 cycles | 12 at DESKEW_DEPTH 2 (built), 14 at 4 (planned) | `make bench-depth4` | c135ea7 |
| Wake, one region per cycle | all six within 8 cycles | 6 cycles on every wake cause, asserted | bench, `+test=sleep_wake` | c135ea7 |
| One-sided core reset in mid-traffic | no stale, lost or extra flit | pass in both directions, both model counterexamples reproduced | bench, `+test=core_reset`, `+test=partner_reset` | c135ea7 |
| Coverage, lines / branches | 90% / 90% | partition 96.6% / 98.3%, top 98.0% / 97.0% | `signoff --only coverage` | c135ea7 |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | partition 30 of 30 / 19 of 20, top 29 of 30 / 18 of 20 | `signoff --only mutants` | c135ea7 |
| Partition die area | at most 8,700 um2 | 8,135.8 um2 (152.184 x 53.460 um) | rtm_channel/p2, sign-off | 9f8a138 |
| Top die area, aspect | at most 72,500 um2, 6:1 | 71,408.0 um2 (654.648 x 109.080 um), 6.0:1 | rtm_top/t6, sign-off | 60a496d |
| Partition utilization after placement | 52% within 2 points | 52.0% of logic cells (53.96% of all cells after routing) | rtm_channel/p2, `make check-rtm_channel` | 9f8a138 |
| Channels between partitions | at most 12 um | 11.976 um | rtm_top/t6, floorplan check | 60a496d |
| Design size | corrected at RTL freeze | partition 30,554 cells synthesized, 29,319 placed; top 33,661 synthesized, 43,850 placed standard cells; block 161,126 placed | p2, t6 | 60a496d |
| Partition routing | no overflow, no DRC | 0 violations; `routing`, `drc`, `lvs` pass | rtm_channel/p2, sign-off | 9f8a138 |
| Top routing | no overflow, no DRC | global route overflow 0, detailed routing 0 violations; routing, drc and lvs pass | rtm_top/t6, sign-off | 60a496d |
| Partition register slack, func | no negative slack | setup +16.1 ps SS, hold +7.1 ps | rtm_channel/p2, sign-off | 9f8a138 |
| Stitch TX window, partition | within 20 ps | setup side -10.0 ps SS, -5.9 TT, -4.0 FF; hold side +7.1 ps | rtm_channel/p2, sign-off | 9f8a138 |
| Partition hold, shift | no negative slack | stitch RX inputs -54.8 ps, stitch outputs -79.3 ps SS: one capture across the stitch, -126 ps | rtm_channel/p2, sign-off | 9f8a138 |
| Top slack, func | no negative slack | setup -7.6 ps at SS (20 endpoints, partition 3 into training), hold -11.8 ps at FF (CRC stage into the TX queue SRAMs, 43); scan outputs -35.9 ps in functional mode | rtm_top/t6, sign-off | 60a496d |
| Top hold, shift | no negative slack | -90.5 ps at SS (scan_en into the fabric scan enables, 42 endpoints; -156.9 ps in t5), -87.8 ps at FF (fabric tree into the core trees) | rtm_top/t6, sign-off | 60a496d |
| Stitch TX window, top | within 25 ps | setup side met at SS, TT and FF after the port buffer ECO (104 buffers); hold side -0.28 ps on 5 pins at SS | rtm_top/t6, sign-off | 60a496d |
| core_clk insertion, partition | at most 595 ps | 179.3 ps SS, 131.6 ps FF from its pin | rtm_channel/p2, `make measure-clocks-rtm_channel` | 9f8a138 |
| core_clk skew in a partition, every register | at most 80 ps | 65.2 ps SS, 55.5 ps FF (1,125 registers, the 136 launch registers counted) | as above | 9f8a138 |
| core_clk skew across the block | at most 100 ps | 171.4 ps SS, 122.6 ps FF over all 10,387 registers (t5 with r4e: 188.8 ps, 133.7 ps) | p2 + t6, `make measure-clocks` | 60a496d |
| Gate arrival, six regional gates | within 250 ps | partitions 220.7 to 231.8 ps SS, 167.5 to 178.0 ps FF; flit-path gates 56.6 ps (t5: 249.7 to 261.4 ps) | p2 + t6, `make measure-clocks` | 60a496d |
| core_clk insertion, block | at most 595 ps | 489.6 ps top registers, 383.5 to 395.3 ps partition registers, SS | as above | 60a496d |
| Gated share | at least 90% | 90.7% (9,424 of 10,387) | as above | 60a496d |
| rx_fwd_clk insertion and capture skew | 350 ps, 80 ps | 213.3 ps, 10.8 ps SS | rtm_channel/p2, `make measure-clocks-rtm_channel` | 9f8a138 |
| Static IR drop, partition | 1.5% | 0.45% VDD, 0.51% VSS | rtm_channel/p2, sign-off | ed772b3 |
| Static IR drop, top | 1.5% | VDD 1.09%, VSS 1.84%, fed over the M7 pins (t5: 2.01%, 1.54%) | rtm_top/t6, sign-off | 60a496d |
| Power, workload window | none | partition 15.5 mW; block 238.3 mW with each partition copy at its own run's power (t5: 250.5 mW) | p2, t6, sign-off | 60a496d |
| Scan shift through the partition's 4 chains | pass | pass | rtm_channel/p2, `make sim-scan-rtm_channel` | 9f8a138 |
| Own checks on the top's final netlist | pass | pin mating, SLVT 9.0% of the block, scan shift of 20 chains, four-state reset, wake stagger (6 cycles) and the floorplan check pass; flat timing fails (func setup -38.4 ps SS, hold -11.8 ps FF, shift hold -115.8 ps SS); block skew fails | p2 + t6 | 60a496d |
| Sign-off | SIGNOFF PASS at both levels | partition OPEN (slack, electrical), 25 checks pass; top FAIL (22 checks pass; crossings, ir, slack, electrical and constrained fail, clocks and levels open) | p2, t6 | 60a496d |

![Routed rtm_channel on the 6:1 outline: launch registers and port buffers in rows along the south-west edge, registers green, logic grey, clock cells red](doc/images/rtm_channel_6_final.png)

The picture is the routed partition of run `build/rtm_channel/p2`, drawn by
`make picture-rtm_channel RUN=p2 PICTURE_STAGE=6_final`.

## What is closed and what is open

Closed:

- The specification, the interface page, the review table with the findings
  of the 6:1 outline (F1 to F5), and the models. Both Murphi models pass with
  the specified rules and still find each earlier rule's counterexample
  (`make model`, outside CI).
- The renumbered flag after a one-sided core reset: the RTL follows the
  message model's rule, and the testbench reproduces both counterexamples
  in both directions. `signoff run --only lock,design,bench,coverage,mutants`
  passes at both levels.
- The 6:1 outline at both levels, held by the floorplan check in CI (aspect
  ratio, utilization after placement over logic cells, channels).
- The partition's clock: gate beside the core_clk pin, launch spine on a
  root buffer of its own, skew 65.2 ps over every core_clk register
  (152.2 ps on the first floorplan when the launch registers are counted).
- The partition's IR drop, routing, DRC, LVS, crossings, equivalence,
  gate-level simulation, coverage and mutants at sign-off.
- The top's die area and aspect ratio, and the status snapshot's paths,
  bounded with their reason in the constraints.
- Hand-off views (`make handoff`) with an abstract read-back check, one-corner
  Liberty views compared with flat timing, and a manifest
  (`doc/integration.rst`).

Open (each stands in `signoff/pending` or the run records):

- Block core_clk skew: 171.4 ps at SS and 122.6 ps at FF against 100, over
  every core_clk register (runs t6 and p2). The partitions' launch spines
  are clocked from about 340 ps after the port, and the flit-path trees,
  which span the 655 um strip from gates at mid-strip, end at 490 ps. Three
  clock steps were tried on run t6, and the gate limit of 250 ps keeps the
  partitions from being clocked later (`runs/outline.rst`).
- The partition's stitch TX window at its sign-off: -10.0 ps on the setup
  side, +7.1 ps on the hold side (run p2). The 136 wires and the forwarded
  clock spread about 3 ps wider than the window, and the ECO's own
  single-corner timing reads the chosen branch 14 ps more favourably than
  sign-off, so its choice is off centre.
- Shift mode: the capture across the stitch misses by about 126 ps (the
  partition's stitch RX inputs -54.8 ps and outputs -79.3 ps, derived in
  the specification's section on the stitch ports in shift mode); the RX
  input delay that closes it is not built. At the top, scan_en into the
  fabric scan enables misses by 90.5 ps and the fabric tree into the core
  trees by 87.8 ps at FF. The flow's shift-mode hold repair was tried and
  refused by its own check, since it made functional setup 52 ps worse.
- Top functional slack (run t6): setup -7.6 ps at SS on 20 endpoints, hold
  -11.8 ps at FF into the TX queue SRAMs, the scan outputs -35.9 ps in
  functional mode, and 0.28 ps on the hold side of the top's TX window.
  Flat timing of both netlists: setup -38.4 ps, hold -11.8 ps, shift hold
  -115.8 ps.
- The scan_in case analysis of functional mode also stopped the flow's
  port buffering of scan_in: 16 ports without a buffer, 86 pins over the
  slew limit (up to 1.47 ns on scan inputs), and the crossing check no
  longer matches scan_in. The clock hook must buffer scan_in as it does
  scan_en and scan_mode.
- The top's static drop on VSS: 1.84% against 1.5% with M7 straps at 5.4 um
  (VDD now meets it).
- Clock slew at TT on 22 clock pins of the fabric tree (up to 120 ps
  against 60), port skew of the landing registers (50.3 ps against 47.1),
  and 6 scan enable pins of the partition's launch registers at 323.6 ps
  of slew against 320.
- The top's shift mode through the partition's timing view: the command
  takes one view of a macro per corner and none per mode (rows starting
  with 'tool:'); flat timing in shift mode stands in and fails as above.
- `make signoff` has not been run end to end from a clean checkout. CI took
  1,961 s in its last dry run (with a routing run beside it), against an
  aim of about 20 minutes.
- Found by the testbench and not changed: after every partition reset the
  partition launches one framed IDLE flit, because its TX mode register
  resets to data mode, while the interface page has the wires low; and the
  RTL leaves an ALIGN phase after 32 bad flits, which the specification
  lists only for the active state. One top mutant and two control mutants
  at the top survive within the bars (`doc/verification.rst`).

## Release 1.0

Release 1.0 is the commit that carries this section. Its figures are those of the table
above: the partition of run `build/rtm_channel/p2` and the top of run
`build/rtm_top/t6`, each built stage by stage with the make targets of this
README (synthesis through routing, the ECO stages, the views) from commits
9f8a138 (partition) and 60a496d (top), and signed off with `signoff run`. No single `make signoff` from a clean checkout has been
run to the end, so the README's figures are not yet those of one such run.
Every item in `signoff/pending` stays open in this release, with its best
figure and its cause written in its row.

## Using it

The project needs these installed tools: the `signoff` command (the project's
sign-off; only its SIGNOFF PASS signs a level off), OpenROAD-flow-scripts at
`$FLOW_HOME` with the ASAP7 platform, Yosys with `read_slang`, OpenROAD,
OpenSTA, Verilator 5, Icarus Verilog, Python 3 with the `klayout` module for
the layout pictures and the hand-off GDS check, and `rumur` (Debian package)
for `make model`.

| Command | What it does |
|---|---|
| `bash .ci/run` | The CI test: reference model self-test, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the partition through global placement with its placement and floorplan checks, views of that partition, synthesis of the top, and `signoff run --early` at both levels |
| `make signoff SIGNOFF_RUN=signoff` | Every level from a clean build folder to GDS, both sign-off runs and the own checks, into `build/LEVEL/signoff` and `build/signoff/LEVEL` |
| `make synth-rtm_channel floorplan-rtm_channel place-rtm_channel cts-rtm_channel route-rtm_channel RUN=signoff NUM_CORES=8` | The partition through routing, one stage at a time, as `make signoff` runs it |
| `make eco-rtm_channel RUN=signoff` | The partition's ECO on its routed database: the receive tree's scan leg, the stitch TX window (branch cells, and each pin's launch register and port buffer flavour, timed at SS, TT and FF), the slew step, then fill, final reports and GDS |
| `make views-rtm_channel RUN=signoff ABSTRACT_SOURCE=6_final` | The partition's LEF and Liberty views, one corner a session |
| `make synth-rtm_top floorplan-rtm_top place-rtm_top cts-rtm_top route-rtm_top RUN=signoff CHANNEL_RUN=signoff NUM_CORES=8` | The top with that partition's views (the top's clock step is flow/rtm_top/cts.tcl) |
| `make eco-rtm_top RUN=signoff CHANNEL_RUN=signoff` | The top's ECO: routing of any leftover violation, slew, setup and hold repair with extracted parasitics, the stitch port buffers' flavours for the TX window, then fill, final reports and GDS |
| `make signoff-rtm_channel RUN=signoff`, `make signoff-rtm_top RUN=signoff CHANNEL_RUN=signoff` | The sign-off runs, into `build/signoff/LEVEL` |
| `make check-LEVEL`, `make report-LEVEL` | The floorplan and scan check, and placed timing at SS |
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
