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

The block is **not signed off**. The design has been taken through placement
at both levels. Clock trees, routing, GDS and a whole `signoff run` are not
done yet. Figures below name the run and the commit of the sources they came
from; a dash means not measured yet.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Delivered payload, lower direction | at least 510.0 Gb/s | 510.0 Gb/s | bench, `+test=workload` | 9520c20 |
| Flit port to stitch wires | at most 6 cycles | 6, asserted in every run | bench | 9520c20 |
| Stitch wires to flit port | at most 16 cycles | 12 (13 under phase wander), asserted | bench, `+test=workload`, `+test=wander` | 9520c20 |
| Wake, one region per cycle | all six within 8 cycles | 6 cycles, asserted | bench, `+test=sleep_wake` | 9520c20 |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | partition 30 of 30 / 18 of 20, top 28 of 30 / 14 of 20 | `signoff --only mutants` | 9520c20 |
| Partition size | plan 22,000 cells | 30,554 cells (39% over) | rtm_channel/p3, synthesis | 38d70ee |
| Top size | plan 16,000 cells | 33,614 cells with 20 macros | rtm_top/p3, synthesis | 38d70ee |
| Partition utilization | 52% | 45.3% placed, 51.9% expected after routing | rtm_channel/p3 | 38d70ee |
| Channels between partitions | at most 12 um | 11.976 um | rtm_top/p3, floorplan check | 38d70ee |
| Placed worst slack, SS, partition | no worse than -47 ps | +67.3 ps, but -72.2 ps on the stitch TX window | rtm_channel/p3 | 38d70ee |
| Placed worst slack, SS, top | no worse than -47 ps | +21.7 ps, but -148.7 ps on the stitch TX window | rtm_top/p3 | 38d70ee |
| SLVT share | at most 25% of cells | 8.2% partition, 7.4% top, placed (counted from the DEF, no project script yet) | p3 | 38d70ee |
| core_clk insertion, skew, gate arrival, gated share | 595 ps, 80 / 100 ps, 250 ps, 90% | - | | |
| rx_fwd_clk insertion and capture skew | 350 ps, 80 ps | - | | |
| Static IR drop | 1.5% a level | - | | |
| Sign-off | SIGNOFF PASS at both levels | not run whole | | |

## What is closed and what is open

Closed:

- The specification, the interface page, the review table and the models
  (`doc/`, `model/`). Both Murphi models pass with the specified rules and
  find the expected counterexample with each earlier rule (`make model`,
  outside CI).
- The RTL of every unit of both levels, and the top-level testbench with 11
  runs. `signoff run --only lock,design,bench` passes at both levels.
- Constraints for both levels and both modes, and the flow through placement
  of both levels on a floorplan designed from the data flow. CI holds the
  placed partition to the floorplan and scan targets.

Open (each stands in `signoff/pending`, `tb/pending` or the run records):

- The stitch TX window: each TX wire must leave within 25 ps of its
  forwarded clock. Placement has no clock latency, and the stock clock tree
  leaves the partition 224.5 ps short (setup) and 165.7 ps (hold) on these
  ports (run rtm_channel/p3). The planned launch spine, a short branch from
  the regional gate with matched forwarded-clock cells, is not built yet.
- The planned clock trunk, the regional gate placement, scan chain stitching,
  routing, GDS, the hand-off views and a whole `signoff run` at either level.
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
## Using it

The project needs these installed tools: the `signoff` command (the project's
sign-off; only its SIGNOFF PASS signs a level off), OpenROAD-flow-scripts at
`$FLOW_HOME` with the ASAP7 platform, Yosys with `read_slang`, OpenROAD,
OpenSTA, Verilator 5, Icarus Verilog, Python 3 with the `klayout` module for
the layout picture, and `rumur` (Debian package) for `make model`.

| Command | What it does |
|---|---|
| `bash .ci/run` | The CI test: reference model self-test, `signoff run --only lock,design,bench,mutants` at both levels, the partition through global placement with its placement and floorplan checks, views of that partition, synthesis of the top, and `signoff run --early` at both levels |
| `make place-rtm_channel RUN=p3` | Synthesis, floorplan and placement of the partition into `build/rtm_channel/p3` |
| `make cts-rtm_channel views-rtm_channel RUN=p3` | Clock tree and the partition's timing views, one corner a session |
| `make place-rtm_top RUN=p3 CHANNEL_RUN=p3` | The top through placement, with that partition's views |
| `make report-LEVEL`, `make check-LEVEL` | Placed timing at SS, and the floorplan and scan check |
| `make picture-rtm_top RUN=p3 CHANNEL_RUN=p3` | The layout picture above |
| `make model` | The Murphi models and the reference model's self-test |
| `signoff run signoff/rtm_top.toml --only bench` | The testbench's 11 runs |

`build/` is a working folder that the flow fills; make it a link to a cache
folder if you like. The documents are in `doc/`: the specification, the
interface, the floorplan, verification, the models and the design review. The
run records are in `runs/`.

The two core clocks of the mirrored blocks share the die's reference, so the
design assumes them mesochronous. A frequency offset is outside the design, and
a receive FIFO that drifts out of range raises its flag and retrains the link.
