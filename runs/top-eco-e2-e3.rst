The top ECO on run m2's routed top (runs e2 and e3)
===================================================

Both runs start from a copy of run m2's routed top
(``runs/make-signoff-m2.rst``) with m2's partition, as run e1 did, and
end with ``make signoff-rtm_top RUN=.. CHANNEL_RUN=signoff``. Neither is a
whole ``make signoff``: the partition, the top's stages through routing
and the own checks other than those named below were not run again.

Run e2: the ECO of commit f200e9c
---------------------------------

``make eco-rtm_top RUN=e2 CHANNEL_RUN=signoff NUM_CORES=8`` ran on a clean
clone of f200e9c from 00:53 to 02:52, then the top's sign-off from 02:52 to
03:19. Against run e1 (dc6bcc3, 3bae746) the ECO had four changes:

- the shift-mode step read the sequential libraries without the ICG
  arcs' held-open condition (2abb391), so it timed the registers behind
  the six regional gates;
- the routing pass laid routing blockages beside the trunk's wide wires
  while it routed the nets found too close to the trunk again (107f19d);
- the repair made the driver of any pin still over the slew limit two
  sizes larger (422a404);
- the clock-leaf step also split leaves that feed a repair buffer
  (f200e9c).

The ECO's own log:

- round 1: shift-mode hold -117.5 to +11.3 ps by the step's timing, with
  1,585 cells (e1: 426); functional repair from setup -90.9 and hold +12.7
  ps to +5.1 and +5.7 ps, 17 clock-leaf copies (net11080 and leaf 23's net
  among them), scan_in_8_port_buffer11099 from BUFx5 to BUFx8, 165 cells
  of its own, 6,576 nets routed again. Detailed routing stopped twice on a
  register's D pin without access point (DRT-1231:
  u_rx_check.acc_data[330], then u_clock_ctrl.seen_q[3]); the make target
  listed each and the third try routed to 0 violations. Each try took
  about 25 minutes;
- round 2, on the extracted result of round 1: shift-mode hold -4.4 to
  +10.1 ps (185 cells); functional repair from setup -22.5 ps to +5.1 ps,
  one inverter two sizes larger for slew, 764 nets routed again, no leaf
  split;
- window step: 31 port buffers swapped;
- last routing pass: no net within 0.072 um of the trunk's wide wires, so
  nothing was routed and the blockages were not laid.

Sign-off of e2 (``SIGNOFF FAIL rtm_top: 21 passed; failed: routing,
slack, electrical, record; open: ir, clocks, constrained, levels``):

- routing, slack and electrical fail only on three pending rows with
  nothing left under them (the M6 spacing markers, shift-mode hold at FF,
  the slew pin), removed after the run;
- routing: 0 violations, 0 opens, 0 shorts (e1: 3 M6 spacing markers);
- functional slack met at every corner. Register setup +4.9 ps at SS;
  the stitch TX window's setup side +0.3 ps at SS and +4.7 ps at TT and
  FF, its hold side +0.1 ps at SS, +7.4 ps at TT and +10.1 ps at FF;
  register hold +50.9 ps at SS, +30.0 ps at TT, +13.7 ps at FF;
- shift-mode slack met at every corner: register hold +16.0 ps at SS,
  +30.0 ps at TT, +13.3 ps at FF (e1: -36.8 ps at FF on 28 endpoints);
  output hold +10.4, +13.8 and +14.0 ps;
- electrical: no pin over the slew or capacitance limit (worst slew 315.9
  ps at SS against 320);
- clock slew at TT: 70.9 ps at scan_lockup_16_0/CLK and 65.6 ps at
  u_training.fifo_flag_seen[3]/CLK, 2 pins over 60 (e1: 84.8 ps on 9).
  Both sit on leaves with a lock-up latch, which the leaf step leaves as
  built;
- VSS drop 1.513% unchanged (10.6 mV at the stacked TX leaf buffers); VDD
  1.05%;
- record: hold_slack_ns read +0.0001 ns against -0.033 ns in
  ``runs/signoff.csv``, written when shift-mode hold missed;
- the shift mode's two tool rows and levels open through the partition;
  drc, lvs, power (238.76 mW), equivalence, gate-level simulation pass;
  44,751 placed cells, 6,174 um2 of cells.

Own checks on e2: ``make measure-clocks`` and ``make measure-timing``
(``RUN=e2 CHANNEL_RUN=signoff``) both fail. Block core_clk skew is 139.9
ps at SS and 107.1 ps at FF (m2: 167.3 and 127.5); flat timing misses
functional setup by 25.4 ps at SS on 87 endpoints (the launch spine of
partition 3's TX shift registers, m2: -34.0 ps on 52), meets functional
hold (+1.8 ps at SS, +7.8 ps at FF), and misses shift-mode hold by 107.6
ps at SS and 87.9 ps at FF (the capture across the stitch).

Cause of the VSS drop, and a probe
----------------------------------

Sign-off's voltage file of m2 (``build/signoff/rtm_top/ir/VSS.voltage.csv``)
shows the drop as local to one row rail: the rail at y 100.98 um read 0.4
mV and less beside the M5 VSS straps at x 450.48 and 455.88 um and rose
to 10.6 mV at x 454.25 um, under clkbuf_leaf_1_tx_path_clk and
clkbuf_leaf_2_tx_path_clk (BUFx24), which stand one above the other and
share that rail. The RX path's leaf buffers 1 and 2 stood the same way
and read 8.0 mV. The rails are 18 nm wide on M1 and M2, and the M5 straps'
vias stand 5.4 um apart.

Commit ee438a5 moves each large clock buffer (BUFx12f, BUFx16f, BUFx24)
that shares a row rail with another within one strap pitch onto an M5 VSS
strap of its own, and leaves the moved cells to the legalizer. Before it
was run in an ECO, a probe on a copy of m2's final database moved the 27
buffers that the step picks, legalized them with every other cell locked,
took the wires off their 40 nets and ran ``signoff run --only power,ir``.
The same command on m2's unchanged database read 10.591 mV at the TX leaf
buffers, m2's sign-off figure; with the buffers moved it read 2.2 and 2.3
mV there, 3.7 and 3.5 mV at the RX leaf buffers, and 6.7 mV (0.96%) at
worst, elsewhere. The probe is no sign-off: its nets' wires were missing.

Run e3: one more ECO round of commit ee438a5 on e2
--------------------------------------------------

The whole ECO of ee438a5 from m2's routed top (two hours for e2's) was
not run. Run e3 instead copied e2's top after its ECO,
took its routed database as the one before the ECO, and ran
``make eco-rtm_top RUN=e3 CHANNEL_RUN=signoff NUM_CORES=8
RTM_ECO_ROUNDS=1`` on a clean clone of ee438a5 (03:19 to 03:49), then the
top's sign-off (03:50 to 04:24). The rounds of e2 and e3 together are
three, where the ECO of ee438a5 from m2 would run two with the step in
the first; that sequence has not been run.

The ECO's own log: the first routing pass found no net near the trunk;
shift-mode hold +11.5 ps before the round (7 cells); the functional
repair started from setup +4.9 ps and hold +13.7 ps, split no leaf, moved
the same 27 clock buffers onto straps, and ended at setup +7.2 ps and hold
+13.7 ps with 27 cells of its own and 116 nets routed again, to 0
violations at the first try; the window step swapped no port buffer; the
last routing pass found no net near the trunk.

Sign-off of e3 (``SIGNOFF FAIL rtm_top: 21 passed; failed: routing, ir,
slack, electrical, record; open: clocks, constrained, levels``):

- routing, ir, slack and electrical fail only on four pending rows with
  nothing left under them (M6 spacing, VSS drop, shift-mode hold at FF,
  the slew pin), removed after the run;
- ir: VSS 0.895% (6.27 mV at u_rx_buffer.g_sram[6]), VDD 1.052% (7.36 mV
  at clkbuf_leaf_66_rx_path_clk_regs), against 1.5%;
- routing 0 violations, drc and lvs pass;
- functional slack met at every corner: register setup +3.3 ps at SS, the
  TX window +0.3 ps (setup side) and +0.1 ps (hold side) at SS, register
  hold +12.3 ps at FF; shift-mode hold met at every corner (+11.7 ps at
  SS, +14.6 ps at TT, +12.2 ps at FF);
- no pin over the slew or capacitance limit; clock slew 70.9 ps at TT on
  the same 2 pins as e2;
- record: hold_slack_ns as in e2;
- power 238.76 mW; 44,758 placed cells, 6,175 um2 of cells.

Own checks on e3 (``RUN=e3 CHANNEL_RUN=signoff``): measure-clocks fails
with block skew 140.4 ps at SS and 106.3 ps at FF; the top's latest
register at SS is u_training.fifo_flag_seen[3] at 459.4 ps, on one of the
two leaves over the clock slew limit. measure-timing fails as in e2: flat
functional setup -25.9 ps at SS (90 endpoints), shift-mode hold -107.8 ps
at SS and -87.9 ps at FF; through the partition's views, shift-mode hold
at SS reads -12.0 ps on 393 endpoints at the stitch TX outputs, while
sign-off's output hold in shift mode at SS reads +11.7 ps; the cause of
that difference was not looked into.

The pending rows and ``runs/signoff.csv`` then followed e3 (commit
939bbb2; the record renewed with ``signoff run signoff/rtm_top.toml -D
run=e3 -D channel_run=signoff --only slack,power,routing,placement,size
--record``), and ``make signoff-rtm_top RUN=e3 CHANNEL_RUN=signoff`` ran
again on a clone of that commit (04:33 to 05:09): ``SIGNOFF OPEN rtm_top:
26 passed; open: clocks, constrained, levels``, with the figures above.
``make handoff RUN=e3 CHANNEL_RUN=signoff`` passed on the same clone (18
views and 3 reports in its manifest).
