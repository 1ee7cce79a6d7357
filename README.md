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

![Placed rtm_top: four partitions (blue) on the outer edge, the 16 SRAMs (orange) above them, registers green, logic grey](doc/images/rtm_top_3_place.png)

The picture is the placed top of run `build/rtm_top/p3` at commit 38d70ee, drawn by `make picture-rtm_top RUN=p3 CHANNEL_RUN=p3`.

## Targets and results

The block is **not signed off**. The partition has been routed to GDS and
run whole through `signoff`; the top has been placed and given its clock
trunk, and its first global route is recorded, but it has no GDS yet.
Figures below name the run and the commit of the sources they came from; a
dash means not measured yet.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Delivered payload, lower direction | at least 510.0 Gb/s | 510.0 Gb/s | bench, `+test=workload` | 8544526 |
| Flit port to stitch wires | at most 6 cycles | 6, asserted in every run | bench | 8544526 |
| Stitch wires to flit port | at most 16 cycles | 12 (13 under phase wander), asserted | bench, `+test=workload`, `+test=wander` | 8544526 |
| Wake, one region per cycle | all six within 8 cycles | 8 cycles on a flit wake, asserted (the specification's 6 is not met, see its open points) | bench, `+test=sleep_wake` | 8544526 |
| Coverage, lines / branches | 90% / 90% | partition 96.6% / 98.3%, top 98.0% / 96.9% | `signoff --only coverage`, 12 runs | 8544526 |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | partition 30 of 30 / 18 of 20, top 28 of 30 / 14 of 20 | `signoff --only mutants` | 8544526 |
| Partition size | plan 22,000 cells | 30,554 synthesized, 29,802 routed (39% over) | rtm_channel/p3, r2 | 38d70ee, 8392e25 |
| Top size | plan 16,000 cells | 33,614 cells with 20 macros | rtm_top/p3, synthesis | 38d70ee |
| Partition utilization | 52% | 48% after routing | rtm_channel/r2 | 8392e25 |
| Channels between partitions | at most 12 um | 11.976 um | rtm_top/p3, floorplan check | 38d70ee |
| Partition routing | no overflow, no DRC | overflow 0, 0 violations, `routing` and `lvs` pass | rtm_channel/r2, sign-off | 8392e25 |
| Stitch TX window, partition (SS) | within 20 ps | setup -9.3 ps at sign-off (121 endpoints); +5.2 / +3.5 ps by the project's own window check | rtm_channel/r2 | 8392e25 |
| Partition register slack, func | no negative slack | setup and hold met at SS, TT and FF | rtm_channel/r2, sign-off | 8392e25 |
| Partition hold, shift | no negative slack | -66.7 ps at SS (153 endpoints, crossings timed on scan_clk) | rtm_channel/r2, sign-off | 8392e25 |
| core_clk insertion, partition | at most 595 ps | 258.0 ps SS, 142 ps FF | rtm_channel/r2, `make measure-clocks-rtm_channel` | 8392e25 |
| core_clk skew in a partition | at most 80 ps | 108.9 ps SS, 97.3 ps FF (tree registers; launch spine apart, 9.4 ps) | as above | 8392e25 |
| Gate arrival, partition | within 250 ps | 44.0 ps SS | as above | 8392e25 |
| Gated share | at least 90% | 98.9% in a partition, 80.0% for the block (placed top) | rtm_channel/r2, rtm_top/p3 | 8392e25 |
| rx_fwd_clk insertion and capture skew | 350 ps, 80 ps | 219.5 ps, 5.6 ps SS | rtm_channel/r2 | 8392e25 |
| Scan shift through the partition's 4 chains | pass | pass | rtm_channel/r2, `make sim-scan-rtm_channel` | 8392e25 |
| SLVT share | at most 25% of cells | 8.8% partition, 7.4% top, 8.4% block (tree and placed databases) | p3, `make measure-slvt` rehearsal | 38d70ee |
| Block insertion and skew across the block, top figures | 595 ps, 100 ps | - (top not routed) | | |
| Static IR drop | 1.5% a level | see runs/partition-route.rst | rtm_channel/r2, sign-off | 8392e25 |
| Sign-off | SIGNOFF PASS at both levels | partition: whole run recorded, not passed; top: not run | | |

![Routed rtm_channel: launch registers and port buffers in rows along the south-west edge, registers green, logic grey, clock cells red](doc/images/rtm_channel_6_final.png)

The picture is the routed partition of run `build/rtm_channel/r2`, drawn by
`make picture-rtm_channel RUN=r2 PICTURE_STAGE=6_final`.

## What is closed and what is open

Closed:

- The specification, the interface page, the review table and the models
  (`doc/`, `model/`). Both Murphi models pass with the specified rules and
  find the expected counterexample with each earlier rule (`make model`,
  outside CI).
- The RTL of every unit of both levels, and the top-level testbench with 12
  runs. `signoff run --only lock,design,bench,coverage,mutants` passes at
  both levels in CI.
- Constraints for both levels and both modes, the flow to GDS with the
  launch spine, the clock trunk, scan chains stitched by location and a
  scripted ECO stage, and the partition routed to GDS (`doc/clocking.rst`,
  `runs/partition-route.rst`).
- The project's own measurements and netlist simulations (`make measure`,
  `make sim-*`, `doc/measurements.rst`).

Open (each stands in `signoff/pending` or the run records):

- The top: its first global route, with the trunk and the flit-path
  gates, is recorded in `runs/clock-trees.rst`; detailed routing, GDS and a
  whole sign-off run are still to do.
- The stitch TX window at sign-off (-9.3 ps at SS in the partition), the
  partition's shift-mode hold between its trees, the core_clk tree skew in
  the partition (108.9 ps against 80), and the block's gated share (80.0%
  against 90%).
- The wake stagger on a flit wake takes 8 cycles, not the specification's 6,
  and the TX gate closes for a cycle after a single flit (specification,
  Open points).
- The partition is 39% over its planned 22,000 cells and the top band holds
  twice its planned 16,000, so the die is 550.008 x 116.1 um (4.7 : 1) rather
  than the planned 6 : 1 strip. `runs/first-synthesis.rst` says where the cells
  go.
- The top's shift mode cannot be judged through the partition's timing view,
  which is written in functional mode (`signoff/pending`).
- Two fresh-flag cases that the message model finds after a core reset of one
  side are not covered by the design (specification, Open points).
- Ten mutants survive (two at the partition, eight at the top), within the
  bars; each is listed in `runs/bench-and-mutants.rst`.
- RTL freeze is not declared: the gated share and the wake stagger call for
  RTL changes, and the top's placed netlist predates the FIFO error fix in
  its training unit.

## Using it

The project needs these installed tools: the `signoff` command (the project's
sign-off; only its SIGNOFF PASS signs a level off), OpenROAD-flow-scripts at
`$FLOW_HOME` with the ASAP7 platform, Yosys with `read_slang`, OpenROAD,
OpenSTA, Verilator 5, Icarus Verilog, Python 3 with the `klayout` module for
the layout picture, and `rumur` (Debian package) for `make model`.

| Command | What it does |
|---|---|
| `bash .ci/run` | The CI test: reference model self-test, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the partition through global placement with its placement and floorplan checks, views of that partition, synthesis of the top, and `signoff run --early` at both levels |
| `make place-rtm_channel cts-rtm_channel route-rtm_channel RUN=r2` | Synthesis through routing of the partition into `build/rtm_channel/r2` |
| `make eco-rtm_channel finish-rtm_channel RUN=r2` | The stitch TX window ECO on the routed partition, then fill, final reports and GDS |
| `make views-rtm_channel RUN=r2 ABSTRACT_SOURCE=6_final` | The partition's LEF and Liberty views, one corner a session |
| `make place-rtm_top cts-rtm_top route-rtm_top RUN=t2 CHANNEL_RUN=r2` | The top with that partition's views |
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
