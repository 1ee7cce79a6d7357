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

The picture is the routed top of run e3 (m2's routed top after the ECO of
commits f200e9c and ee438a5, `runs/top-eco-e2-e3.rst`), drawn by `make
picture-rtm_top RUN=e3 CHANNEL_RUN=signoff PICTURE_STAGE=6_final` in a
clone of ee438a5.

## Targets and results

The block is **not signed off**. The partition is SIGNOFF PASS on run
pw2 (`signoff run signoff/rtm_channel.toml -D run=pw2 --record`, 26
checks passed, the lock N/A in the run's clone), the first partition to
pass; it is commit 728898c's partition flow from the clock tree on, on
a copy of run m8's placement, not a `make signoff`. The partition's flow
now closes its shift mode (runs pz, pw and pw2 on run m8's placement, `signoff run
--only slack,clocks,electrical,routing,sdc,constrained` unless a row says
more; `runs/partition-shift-pz.rst`, `runs/partition-window-pw.rst`):
- The stitch ports are budgeted at the core_clk pin in shift mode (75 ps
  for both sides, derived in the specification's section on the stitch
  ports in shift mode), so that each side times the whole capture across
  the stitch; the RX delay line is on (3 HB4xp67), and the capture went
  from -100.8 ps at SS and -66.3 ps at FF to +111.1 and +39.4 ps.
- The partition's shift-mode sessions time the registers behind its clock
  gate, and a shift-mode hold repair follows the scan leg, with the
  extracted wires, delay cells and every other cell locked (13 cells in pz,
  114 in pw). Every shift-mode hold and output hold item is met in pw.
- A drive step sizes up buffers near the slew limit before the window
  ECO's routing; pw passes the electrical check.
- Eight spine leaves (pins of one leaf within 2 to 3 ps at SS, against 6
  to 8 with four) and a flavour for each leaf in the window ECO. The TX
  window at SS: -1.1 ps (pz), -0.5 ps (pw), met, +1.1 ps on the setup side and +0.6 ps on the hold side (pw2).

Run m8, `make signoff` of c084ae9 on a clean clone, was stopped in the
top's first ECO round, whose first session read as m6's and m7's; it has
no verdict (`runs/make-signoff-m8.rst`). The partition flow of this commit
has not been run as a whole `make signoff`, and no top has been built on
it.

After m6, three changes to the top's ECO
and one to the partition's flow were judged on copies of m6's databases
(figures in the table name their runs):
- The ECO measures the ports' budgets again from the extracted tree in
  every round and repairs in three rounds (7b43934). One more round on
  m6's top with it (run m6b, `runs/top-eco-m6b.rst`) met every timing item
  of the top's sign-off at SS, TT and FF in both modes; its clocks check
  then failed on the port skew at FF (48.2 ps against 47.1).
- The clock lift runs ahead of the leaf split and into a window ending at
  405 ps (eb22fee), for m6's block skew of 113.4 ps at SS.
- A delay line on the partition's stitch RX inputs (e47cc77, off in make
  signoff): in run px it took every RX capture register out of the
  shift-mode hold misses, and moved the TX window to a miss at TT
  (`runs/partition-rx-delay-px.rst`).

Run m7, `make signoff` of eb22fee (the budgets, three rounds and the new
lift window) on a clean clone, rebuilt both levels and ran the ECO in
three rounds; the partition's sign-off was OPEN as in m2, and the run was
stopped at the landing in the top's sign-off, so it has no verdict line. Its top, signed off with `--only`, met every
hold item and the flit_out_credit paths, but missed setup by 58.8 ps at
SS into u_training.fifo_error[3] and the slew limit on 2 pins, and block
skew went to 120.3 ps at SS and 102.4 ps at FF; commit ba06c6e goes back to
m6's lift window (`runs/make-signoff-m7.rst`). The latest whole make
signoff is m6 (`runs/make-signoff-m6.rst`): `make signoff` on a clean clone of commit
19bc9fd, stopped in the top's first ECO round by ODB-0359 (a trunk buffer
that the supply-strap step tried to move), then resumed in the same clone
at commit f615dd5 from the top's routed database through the ECO, both
sign-off runs and the own checks. The partition is SIGNOFF OPEN as in m2.
The top is SIGNOFF FAIL: setup -25.3 ps at SS on 10 endpoints
(flit_out_credit into u_clock_ctrl.u_credits) and hold -0.1 ps at FF,
a pending row of clock slew at TT that nothing fails under any more, and
the record check; routing, electrical, DRC, LVS and IR drop pass. Block
core_clk skew is 113.4 ps at SS and 88.4 ps at FF (met). Flat timing and
the views now agree on functional setup within 2 ps, after the views got
an input transition budget (`runs/top-eco-e5.rst`). The rows below are
from earlier runs unless they name m6 or e5. The release section below
still rests on m2's partition and e3's top, whose top sign-off was OPEN.

Before m6: `make signoff SIGNOFF_RUN=signoff` ran
as one command on a clean clone of commit 3fe0cd6, with an empty build
folder and an empty HOME, on a new machine (run m2,
`runs/make-signoff-m2.rst`, 3 h 04 min). It rebuilt both levels to GDS,
ECOs included, ran `signoff` on each and then the 11 own checks. Its last
line is `make signoff: FAIL (rtm_channel OPEN, rtm_top OPEN; own checks
failed: measure-clocks measure-timing)`:
- the partition is SIGNOFF OPEN with only its slack open (26 checks pass),
  the same figures as the release run (`runs/release.rst`);
- the top is SIGNOFF OPEN: every failure stands under a pending row
  (routing, slack, clocks, electrical, ir, the shift mode's tool rows, and
  levels through the partition);
- 9 of the 11 own checks pass; block skew and flat timing fail.

Every figure of m2 equals run m1's (b9162e5, `runs/make-signoff-m1.rst`),
whose flow files it shares. The top's figures below are m1's and m2's
unless a row names another run. The partition's stages through routing are
unchanged since commit e1c98fc and its ECO since 6cf39d3. Later commits
change only the top's ECO, and runs e1, e2 and e3 put it on copies of m2's
routed top with m2's partition (`runs/make-signoff-m2.rst`,
`runs/top-eco-e2-e3.rst`): e2 is the ECO of commit f200e9c, and e3 one
more ECO round of commit ee438a5 on e2's result, each followed by the top's
whole sign-off. With e3 the top's routing, slack, slew and IR drop meet
their limits and its sign-off is OPEN on the clock slew at TT, the shift
mode's tool rows and the partition; it is not a whole `make signoff`, and
the commit at hand has not yet been run as one.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Delivered payload, lower direction | at least 510.0 Gb/s | 510.0 Gb/s | bench, `+test=workload` | c135ea7 |
| Flit port to stitch wires | at most 6 cycles | 6, asserted in every run | bench | c135ea7 |
| Stitch wires to flit port | at most 16 cycles | 12 at DESKEW_DEPTH 2 (built), 14 at 4 (planned) | `make bench-depth4` | c135ea7 |
| Wake, one region per cycle | all six within 8 cycles | 6 cycles on every wake cause, asserted | bench, `+test=sleep_wake` | c135ea7 |
| One-sided core reset in mid-traffic | no stale, lost or extra flit | pass in both directions, both model counterexamples reproduced | bench, `+test=core_reset`, `+test=partner_reset` | c135ea7 |
| Coverage, lines / branches | 90% / 90% | partition 96.6% / 98.3%, top 98.0% / 97.0% | `signoff --only coverage` | c135ea7 |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | partition 30 of 30 / 19 of 20, top 29 of 30 / 18 of 20 | `signoff --only mutants` | c135ea7 |
| Partition die area | at most 8,700 um2 | 8,135.8 um2 (152.184 x 53.460 um) | rtm_channel/signoff, sign-off | 6cf39d3 |
| Top die area, aspect | at most 72,500 um2, 6:1 | 71,409 um2 (654.648 x 109.080 um), 6.0:1 | m1 and m2, sign-off | b9162e5, 3fe0cd6 |
| Partition utilization after placement | 52% within 2 points | 52.0% of logic cells | rtm_channel/signoff, `make check-rtm_channel` | e1c98fc |
| Channels between partitions | at most 12 um | 11.976 um | rtm_top/signoff, floorplan check | 99e3034 |
| Design size | corrected at RTL freeze | partition 30,554 cells synthesized, 29,319 placed; top 33,661 synthesized, 42,851 placed standard cells | release runs | ad1f1aa |
| Partition routing | no overflow, no DRC | 0 violations; routing, drc and lvs pass | rtm_channel/signoff, sign-off | 6cf39d3 |
| Top routing | no overflow, no DRC | global route overflow 0, detailed routing 0 violations after the ECO; sign-off's routing check fails on 2 M6 spacing markers between the core_clk trunk's east leg and net9248; drc and lvs pass | m1 and m2, sign-off | b9162e5, 3fe0cd6 |
| Top routing, with the trunk clearance | no DRC | 3 M6 spacing markers (net9248 and force_mask[6] two tracks from the trunk); drc and lvs pass | e1, sign-off | dc6bcc3 |
| Top routing, ECO with the ICG models and blockages | no DRC | 0 violations, 0 opens, 0 shorts; drc and lvs pass (no net came near the trunk, so the blockages were not laid) | e2 and e3, sign-off | f200e9c, ee438a5 |
| Partition slack, func | no negative slack | register paths met at SS, TT and FF (hold +20.6 ps at SS); only the TX window misses (below) | rtm_channel/signoff, sign-off | 6cf39d3 |
| Stitch TX window, partition | within 20 ps | setup side -1.6 ps at SS on 23 pins (-10.0 ps on 132 in p2), met at TT and FF; hold side +0.4 ps | rtm_channel/signoff, sign-off | 6cf39d3 |
| Partition hold, shift | no negative slack | stitch RX inputs -54.8 ps, stitch outputs -75.8 ps at SS: one capture across the stitch, -131 ps | rtm_channel/signoff, sign-off | 6cf39d3 |
| Top slack, func | no negative slack | setup -25.7 ps at SS (1 endpoint, partition 3's rx_slice_data[9] into the RX check; r2: -10.2 on 21), hold -5.4 ps at FF (2, shift paths between TX queue bypass registers), met at TT; scan outputs met with 20 ps outside | m1 and m2, sign-off | b9162e5, 3fe0cd6 |
| Top slack, func, with the two-round ECO | no negative slack | met at SS, TT and FF: setup +0.3 ps at SS, hold +0.1 ps at SS and +5.0 ps at FF | e1 (ECO on m2's routed top), sign-off | dc6bcc3 |
| Top slack, func, ECO of e2 and e3 | no negative slack | met at SS, TT and FF: register setup +3.3 ps at SS, the TX window's setup side +0.3 ps and hold side +0.1 ps at SS, register hold +12.3 ps at FF | e3, sign-off (e2: register setup +4.9 ps at SS, hold +13.7 ps at FF, the window the same) | ee438a5 |
| Top hold, shift | no negative slack | -6.2 ps at SS (6 endpoints, ahb_hwdata[23] into the fabric registers), met at TT, -35.3 ps at FF (56, the settings message into the mask copy) | m1 and m2, sign-off | b9162e5, 3fe0cd6 |
| Top hold, shift, with the two-round ECO | no negative slack | met at SS (+10.4 ps) and TT; -36.8 ps at FF (28 endpoints, behind the RX path's regional gate, which the ECO's step did not time) | e1, sign-off | dc6bcc3 |
| Top hold, shift, ECO timing the gated registers | no negative slack | met at SS, TT and FF: +11.7 ps at SS, +14.6 ps at TT, +12.2 ps at FF (1,585 hold cells in round 1) | e3, sign-off (e2: +10.4, +13.8, +13.3 ps) | ee438a5 |
| Stitch TX window, top | within 25 ps | met on both sides at SS, TT and FF after the port buffer ECO (29 swaps) | rtm_top/signoff, sign-off | ad1f1aa |
| core_clk insertion, partition | at most 595 ps | 179.3 ps SS, 131.6 ps FF from its pin | rtm_channel/signoff, `make measure-clocks-rtm_channel` | 6cf39d3 |
| core_clk skew in a partition, every register | at most 80 ps | 64.9 ps SS, 55.1 ps FF (1,125 registers, the 136 launch registers counted); 65.0 to 65.1 ps for each copy at the top | as above, and `make measure-clocks` | 6cf39d3 |
| core_clk skew across the block | at most 100 ps | 167.3 ps SS, 127.5 ps FF over all 10,387 registers (release run before the repair ECO: 133.7, 120.2) | m1 and m2, `make measure-clocks` | b9162e5, 3fe0cd6 |
| core_clk skew across the block, after the ECO of e2 and e3 | at most 100 ps | 140.4 ps SS, 106.3 ps FF (e2: 139.9, 107.1); the latest register is u_training.fifo_flag_seen[3] at 459.4 ps SS, on a leaf with a lock-up latch | e3, `make measure-clocks RUN=e3 CHANNEL_RUN=signoff` | ee438a5 |
| Gate arrival, six regional gates | within 250 ps | partitions 221.5 to 238.3 ps SS, 167.4 to 183.7 ps FF; flit-path gates 57.6 ps SS | as above | b9162e5 |
| core_clk insertion, block | at most 595 ps | 486.6 ps top registers, 384.2 to 402.4 ps partition registers, SS | as above | b9162e5 |
| Gated share | at least 90% | 90.7% (9,424 of 10,387) | as above | ad1f1aa |
| rx_fwd_clk insertion and capture skew | 350 ps, 80 ps | 213.3 ps, 10.8 ps SS | rtm_channel/signoff, `make measure-clocks-rtm_channel` | 6cf39d3 |
| Static IR drop, partition | 1.5% | 0.51% (the larger of VDD and VSS) | rtm_channel/signoff, sign-off | 6cf39d3 |
| Static IR drop, top | 1.5% | VSS 1.513% (r2: 1.96%), VDD within 1.5%, fed over the M7 pins | m1 and m2, sign-off | b9162e5, 3fe0cd6 |
| Static IR drop, top, with paired clock buffers on straps | 1.5% | VSS 0.895% (6.3 mV at an RX buffer SRAM), VDD 1.052%; e2, without the step, 1.513% | e3, sign-off | ee438a5 |
| Clock slew at TT, top | at most 60 ps | 70.9 ps on 2 pins (scan_lockup_16_0 and u_training.fifo_flag_seen[3], on leaves with a lock-up latch); m1 and m2: 84.9 ps on 9 | e2 and e3, sign-off | f200e9c, ee438a5 |
| Power, workload window | none | partition 15.5 mW; block 238.7 mW with each partition copy at its own run's power (e3: 238.76 mW, 44,758 placed cells) | m1 and m2, sign-off | b9162e5, 3fe0cd6 |
| Scan shift through the partition's 4 chains | pass | pass | rtm_channel/signoff, `make sim-scan-rtm_channel` | 6cf39d3 |
| Own checks on the top's final netlist | pass | pin mating, SLVT share, scan shift of 20 chains, four-state reset, the floorplan checks and the DESKEW_DEPTH 4 bench pass; flat timing fails (func setup -34.0 ps SS, hold -5.4 ps FF, shift hold -107.9 ps SS, -88.1 ps FF); block skew fails (167.3 ps SS); wake stagger passes (Verilator build 212 s, simulation 160 s) | m2, `make signoff` | 3fe0cd6 |
| Sign-off | SIGNOFF PASS at both levels | partition OPEN (slack), 26 checks pass; top OPEN, 22 checks pass (routing, slack, clocks, electrical, ir, constrained and levels open); make signoff FAIL on two own checks | m2, `make signoff` | 3fe0cd6 |
| Flat timing of both netlists, after the ECO of e2 and e3 | no negative slack | func setup -25.9 ps SS (90 endpoints, into partition 3's TX shift registers), func hold met (+1.8 ps SS, +7.7 ps FF), shift hold -107.8 ps SS, -87.9 ps FF | e3, `make measure-timing RUN=e3 CHANNEL_RUN=signoff` | ee438a5 |
| core_clk skew across the block, with the clock lift | at most 100 ps | 113.4 ps SS, 88.4 ps FF (met); e5: 115.8 ps SS, 95.1 ps FF | m6 and e5, `make measure-clocks` | f615dd5, bd0e862 |
| Clock slew at TT, top, with the clock-chain step | at most 60 ps | met: 59.9 ps worst in e5; no pin over in m6 | e5 and m6, sign-off | bd0e862, f615dd5 |
| Top slack, func, m6 | no negative slack | setup -25.3 ps at SS (10 endpoints, flit_out_credit into u_clock_ctrl.u_credits), hold -0.1 ps at FF (1); flat timing -24.3 ps setup SS, -0.1 ps hold FF, shift hold -120.4 ps SS | m6, sign-off and `make measure-timing` | f615dd5 |
| Partition input transitions at the top | within the views' 80 ps budget | 0 pins over in m6; 580 pins over 80 ps, up to 1,504.6 ps, in e3 before the budget | m6 and e3, `make measure-timing` | f615dd5 |
| Top slack, m6 with a third ECO round and the budgets measured again | no negative slack | met at SS, TT and FF in both modes: setup +7.7 ps at SS, TX window +0.3 ps, hold +13.6 ps at FF, shift-mode hold +0.7 ps at FF; port skew at FF 48.2 ps against 47.1 (clocks check) | m6b, `signoff run --only slack,clocks,electrical,routing` | 7b43934 |
| Top slack and clocks, m7 | no negative slack; skew 100 ps | setup -58.8 ps at SS (7 endpoints into u_training.fifo_error[3]), hold met at every corner in both modes, 2 pins over the slew limit at SS, port skew at SS 52.0 ps against 47.1 (landing registers early); block skew 120.3 ps SS, 102.4 ps FF | m7, `signoff run --only` and `make measure-clocks` | eb22fee |
| Partition shift-mode hold with the RX delay line | no negative slack | the 136 RX capture registers met at SS, TT and FF; 15 other endpoints at -52.3 ps SS; TX window -2.9 ps SS, -0.6 ps TT | px, `signoff run --only` | e47cc77 (line on) |
| Partition hold and output hold, shift, with the pin budgets, the line and the repair | no negative slack | met at SS and TT; -0.8 ps at FF on 2 endpoints (u_fifo.rd_gray[2] into its synchronizer) | pz, `signoff run --only` | 9061cb7, e869fdc (pz ran a margin of 10 ps and a 65 ps budget) |
| Partition hold and output hold, shift, margin 15 ps | no negative slack | met at SS, TT and FF | pw, `signoff run --only` | e869fdc, 8 leaves |
| Capture across the stitch, shift | no negative slack | +111.1 ps SS, +65.6 ps TT, +39.4 ps FF (m8's partition: -100.8, -78.0, -66.3) | pz, the specification's probe | 9061cb7 |
| Partition slew at SS, with the drive step | at most 320 ps | pass (pz without the step: 3 pins at 320.6 ps) | pw, `signoff run --only` | e869fdc |
| Stitch TX window, partition, 8 leaves | within 20 ps | setup side -0.03 ps on 1 pin, hold side -0.5 ps on 4 pins at SS, met at TT and FF (pz, 4 leaves: -1.1 and -1.3 ps) | pw, `signoff run --only` | e869fdc, 8 leaves |
| Stitch TX window, partition, 8 leaves with leaf flavours | within 20 ps | met: setup side +1.1 ps SS, +3.8 TT, +5.2 FF; hold side +0.6 ps SS, +5.1 TT, +7.0 FF | pw2, `signoff run` (whole) | 728898c |
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 26 checks pass; skew in the partition 61.8 ps SS, 54.0 ps FF; scan shift through its 4 chains passes; the record (runs/signoff.csv) renewed by this run | pw2, `signoff run --record`, `make measure-clocks-rtm_channel`, `make sim-scan-rtm_channel` | 728898c |
| Sign-off, top after the ECO | SIGNOFF PASS | SIGNOFF OPEN, 26 checks pass; open: clocks (clock slew at TT on 2 pins), constrained (the shift mode's tool rows), levels (the partition's OPEN) | e3, `make signoff-rtm_top RUN=e3 CHANNEL_RUN=signoff` at 939bbb2 | ee438a5 |

![Routed rtm_channel on the 6:1 outline: launch registers and port buffers in rows along the south-west edge, registers green, logic grey, clock cells red](doc/images/rtm_channel_6_final.png)

The picture is the routed partition of run pw2 (commit 728898c's flow on
run m8's placement, `runs/partition-window-pw.rst`), drawn by `make
picture-rtm_channel RUN=pw2 PICTURE_STAGE=6_final` in its clone.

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
- The release runs rebuild every result from the committed files on an
  empty build folder; the partition's first sign-off there matched run p2
  to the last recorded figure.
- The partition's clock: gate beside the core_clk pin, launch spine on a
  root buffer of its own, skew 64.9 ps over every core_clk register.
- The partition's electrical check (the slew step of its ECO), IR drop,
  routing, DRC, LVS, crossings, equivalence, gate-level simulation,
  coverage and mutants at sign-off; its stitch TX window at TT and FF.
- The top's scan_in ports: each has a port buffer, and the crossing check
  passes; the top's stitch TX window on both sides at every corner.
- The top's die area and aspect ratio, and the status snapshot's paths,
  bounded with their reason in the constraints.
- The top's routing, functional and shift-mode slack at SS, TT and FF,
  slew and capacitance, and static IR drop (VSS 0.895%, VDD 1.052%), in
  the sign-off of run e3 (`runs/top-eco-e2-e3.rst`). The shift-mode step
  reads the ICG models without their held-open condition, so it times the
  registers behind the six regional gates (shift-mode hold at FF -36.8 ps
  in e1, +12.2 ps in e3); the repair sizes up the driver of any pin still
  over the slew limit; the clock-leaf step also splits leaves that feed a
  repair buffer; the large clock buffers that shared a row rail stand on
  M5 VSS straps of their own. The M6 markers of m1, m2 and e1 did not come
  back.
- Hand-off views (`make handoff`) with an abstract read-back check, one-corner
  Liberty views compared with flat timing, and a manifest
  (`doc/integration.rst`).

Open (each stands in `signoff/pending` or the run records):

- Run m6's top: setup -25.3 ps at SS from the port flit_out_credit after
  the clock lift, hold -0.1 ps at FF, block skew 113.4 ps at SS. The
  ECO had timed the ports against the clock step's reference registers;
  with the budgets measured again, one more round met every timing item
  (m6b), and make signoff now repairs in three rounds so. make signoff
  stopped once on ODB-0359 (fixed in f615dd5) and was resumed, not rerun
  whole.
- Run m7 (a tighter lift window, lift before the split) made block skew
  worse (120.3 ps SS, 102.4 ps FF) and missed setup into
  u_training.fifo_error[3] by 58.8 ps; it was reverted (ba06c6e), and the
  commit at hand, m6's lift with the budgets and three rounds, has not
  been run as a whole make signoff. The lift counts a parent's cell delay
  as the stage it saves and leaves out its output wire (up to about 70 ps
  under clkbuf_2_0__f of the ungated tree), which the late leaves there
  need rebuffered rather than lifted.
- The partition's flow of this commit has been run only as pz, pw and pw2
  on run m8's placement with `signoff run --only`, not in a whole make
  signoff; the top has not been built on it.
- The partition's stitch TX window at SS: met in pw2 by +0.6 ps. Each pin has only
  5.5 to 7.6 ps between the two sides of its window at SS, and the ECO
  moves pins in flavour steps of 3 to 9 ps (a leaf's flavour moves 17 pins
  together).
- Block core_clk skew: 140.4 ps at SS and 106.3 ps at FF against 100, over
  every core_clk register (run e3; 167.3 and 127.5 ps in m1 and m2). The
  partitions' launch spines are clocked from about 320 ps after the port,
  while the top's own registers span 334 to 459 ps (`runs/outline.rst`,
  `runs/release.rst`, `runs/top-eco-e2-e3.rst`). Flat timing of both
  netlists: functional setup -25.9 ps at SS into partition 3's TX shift
  registers, shift-mode hold -107.8 ps at SS (run e3).
- A whole `make signoff` of the commit at hand. Run e3 is a third ECO
  round on e2, and the ECO as committed (two rounds from the routed top,
  the strap step in the first) has not been run from m2's routed top or
  from a clean build. In round 1 of e2 detailed routing stopped twice on a
  register's D pin without access point beside the 1,585 new hold cells,
  and the third try passed; the make target allows four. The routing
  blockages beside the trunk were not laid in e2 or e3, since no net came
  near it.
- Clock slew at TT: 70.9 ps on 2 pins against 60 (e2, e3), both on leaves
  that clock a lock-up latch, which the clock-leaf step leaves as built.
  The landing registers' port skew meets its bar at every corner.
- The top's shift mode through the partition's timing view: the command
  takes one view of a macro per corner and none per mode (rows starting
  with 'tool:'); flat timing in shift mode stands in and fails as above.
- CI took 1,169 s in its last dry run on a clean clone (commit 0d6c1d5,
  8 steps passed, nothing else running), within the aim of about 20
  minutes; with a top ECO run beside it and SIGNOFF_CORES=6, ee438a5 took
  1,511 s.
- Found by the testbench and not changed: after every partition reset the
  partition launches one framed IDLE flit, because its TX mode register
  resets to data mode, while the interface page has the wires low; and the
  RTL leaves an ALIGN phase after 32 bad flits, which the specification
  lists only for the active state. One top mutant and two control mutants
  at the top survive within the bars (`doc/verification.rst`).

## Release 1.0

Release 1.0 is the commit that carries this section. The block is not
signed off. The partition's flow has changed since (runs pz, pw and pw2
above, one partition sign-off of pw2 on a copy of m8's placement), and no
make signoff or make handoff has been run on it. Runs m6 and m7 (above) are newer, but m6's top sign-off is
FAIL and m7 was stopped before its verdict with a worse block skew, so the
release figures below stay those of m2's partition and e3's top; `make
handoff` was not run on m6 or m7. The partition's figures are those of run m2, `make signoff
SIGNOFF_RUN=signoff` on a clean clone of commit 3fe0cd6 with an empty
build folder and an empty HOME (SIGNOFF OPEN: the stitch TX window at SS
and the capture across the stitch in shift mode). The top's figures are
those of run e3, the ECO of commits f200e9c and ee438a5 on m2's routed
top (`runs/top-eco-e2-e3.rst`), whose sign-off leaves open only the clock
slew at TT on 2 pins, the shift mode's two tool rows and the level
through the partition; block skew and flat timing, own checks, fail.
`make handoff RUN=e3 CHANNEL_RUN=signoff` ran to the end on e3 with m2's
partition (18 views and 3 reports in its manifest). Every item in
`signoff/pending` stays open in this release, with its best figure and its
cause written in its row. The commit at hand has not been run as one
whole `make signoff`: run e3 is a third ECO round on run e2, where the
committed ECO runs two.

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
| `make eco-rtm_channel RUN=signoff` | The partition's ECO on its routed database: the receive tree's scan leg, shift-mode hold repair with delay cells, the drive step, the stitch TX window (branch cells, each spine leaf's flavour, and each pin's launch register and port buffer flavour, timed at SS, TT and FF), the slew step, then fill, final reports and GDS |
| `make views-rtm_channel RUN=signoff ABSTRACT_SOURCE=6_final` | The partition's LEF and Liberty views, one corner a session |
| `make synth-rtm_top floorplan-rtm_top place-rtm_top cts-rtm_top route-rtm_top RUN=signoff CHANNEL_RUN=signoff NUM_CORES=8` | The top with that partition's views (the top's clock step is flow/rtm_top/cts.tcl) |
| `make eco-rtm_top RUN=signoff CHANNEL_RUN=signoff` | The top's ECO: routing of any leftover violation and of signal nets beside the trunk's wide wires, two rounds of extraction, shift-mode hold repair (the registers behind the regional gates included) and slew, setup and hold repair with the clock-leaf split and the paired clock buffers moved onto supply straps, the stitch port buffers' flavours for the TX window, the trunk clearance again, then fill, final reports and GDS |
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
