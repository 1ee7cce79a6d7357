Run m6: make signoff with the clock lift and the partitions' input budget
========================================================================

``make signoff SIGNOFF_RUN=signoff`` started at 07:30 on a clean clone of
commit 19bc9fd with an empty build folder and an empty HOME (NUM_CORES 8).
It rebuilt the partition and the top through routing and stopped at 09:13
in the top's first ECO round::

   [ERROR ODB-0359] Attempt to change the origin of FIRM instance clk_trunk_west
   make signoff: FAIL at step eco-rtm_top

The supply-strap step had paired the trunk buffer clk_trunk_west with a
leaf buffer on one row rail (this top's tree differs from m2's). Commit
f615dd5 leaves FIRM and held clock buffers in place in that step and in
the clock-chain step. The same clone was then brought to f615dd5 and
resumed at 09:34 from the top's routed database (5_route_pre_eco.odb,
untouched by the stopped round): ``make eco-rtm_top``, the partition's
sign-off beside it, then ``make signoff SIGNOFF_STEPS=signoff-rtm_top``,
which runs the top's sign-off and every own check. So m6 is not one
unbroken make signoff: the levels were built at 19bc9fd and the ECO and
sign-off ran at f615dd5.

ECO
---

Round 1 tried detailed routing three times (two stops on a pin without
access point, u_training.align_fields[10] and u_rx_check.acc_data[253],
listed and routed on the third try); round 2 passed on its first. The
clock lift fed 14 subtrees one level higher in round 1 (11 leaves of the
ungated tree under clkbuf_2_0__f, whose registers ran to 470.7 ps, and
three receive-path buffers). Its own session read::

   round 1: eco repair: before, setup -245.7 ps, hold 13.3 ps ... after repair (placed), setup -181.8 ps, hold -4.7 ps
   round 2: eco repair: before, setup -206.6 ps, hold 13.7 ps ... after repair (placed), setup 5.1 ps, hold 11.6 ps

The round-1 figures were not read further: their worst endpoint was
u_training.fifo_error[3]/D, beside 1,711 shift-mode hold cells that the
session holds through the setup repair. The ECO ended at 12:00.

Sign-off
--------

- Partition: SIGNOFF OPEN, 26 checks pass, open: slack (as in m2).
- Top: SIGNOFF FAIL, 24 checks pass. Failed: slack (setup -25.3 ps at SS
  on 10 endpoints, flit_out_credit into u_clock_ctrl.u_credits.count;
  hold -0.1 ps at FF on 1 endpoint in both modes), clocks (only the
  pending row of clock slew at TT, under which nothing failed any more),
  record (cell area 6,352.8 um2 against 6,174.9 recorded, and the setup
  slack). Open: constrained (the shift mode's tool rows), levels. Routing,
  electrical, drc, lvs, ir, power (239.26 mW) pass.

Own checks (make measure-clocks, measure-timing)
------------------------------------------------

- Block core_clk skew 113.4 ps at SS (314.8 to 428.2 ps) and 88.4 ps at
  FF: FF now meets, SS misses by 13.4 ps.
- Flat timing: functional setup -24.3 ps at SS (39 endpoints), hold
  -0.1 ps at FF, shift-mode hold -120.4 ps at SS and -91.9 ps at FF.
  Through the views: setup -26.0 ps at SS, the same endpoints as sign-off.
  Flat and the views now agree on functional setup within 2 ps, where in
  e3 they differed by 29 ps.
- No partition input pin is over its 80 ps budget, in either mode or
  corner.

The other own checks were still running when this record was written.

Pending rows follow: the clock slew row goes, rows for the top's setup at
SS and hold at FF come in, and the measure rows give m6's figures.
runs/signoff.csv was not renewed with --record from m6.
