Run p12: the partition's ECO on run m11's routed database, SIGNOFF PASS
=======================================================================

Run p12 is the partition of the repaired RTL (3c739e8) taken through a new
ECO, its views and its sign-off. It is not one unbroken ``make signoff``:
the partition's synthesis, placement, clock tree and routing are run m11's
(a ``make signoff`` of 3c739e8 on a clean clone; the flow up to routing is
unchanged since), copied into a clone together with m11's routed database
``5_route_pre_eco.odb``, and the ECO was developed on it step by step.
Every ECO step ran at 4 threads, as ``make eco-rtm_channel`` runs them.

Why m11's partition failed
--------------------------

m11's ECO had gone on after its stopped routing and written a final
database, so it was signed off in its clone (``signoff run
signoff/rtm_channel.toml -D run=signoff``, out of tree). It failed four
checks:

- crossings: the FIFO's synchronizers are cleared by the receive reset
  (``u_rx_reset.u_reset_sync.stage[1]``) and by the read reset
  (``u_rx_reset.rx_ready``) since the RTL repair, and their entries did not
  list them as ``gated_by``;
- slack: functional setup -136.8 ps at SS, core_rst_n into
  u_tx_shift.wires[118], 492 endpoints. Global routing's repair had left
  -13.1 ps there and no later step repaired functional setup; the
  shift-mode hold step's repair_timing, which reads only the shift
  constraints, put delay cells on core_rst_n (hold3595, 114.6 ps at SS),
  fifo_run and fifo_stop_arm. Shift-mode hold missed by up to 14.6 ps at FF
  (u_rx_reset.reset_seen into u_rx_reset.u_reset_sync.stage[0]) and output
  hold by 0.09 ps at SS on stitch_tx_data[123], the TX window;
- electrical: 12 scan enable pins of TX launch registers at 338.5 ps of
  slew at FF, behind a hold buffer on the scan enable;
- clocks: 11 register clock pins up to 65.4 ps of slew at TT, on leaf 20
  of the gated tree, whose 40 FIFO read registers spread over 74.7 um.

Its routing and DRC checks passed, although the ECO's detailed routing had
reported 492 violations at its end (see Routing below).

The ECO steps
-------------

``make eco-rtm_channel`` now runs: the window scans (SS, TT, FF), the scan
leg, the functional setup step, the shift-mode hold step, the drive step,
the window ECO with its routing, extraction, the slew step, the shift-mode
touch-up with its routing, then finish and GDS. On p12:

==================== =========================================================
Step                 Result
==================== =========================================================
Scan leg             BUFx6f_ASAP7_75t_R, shift-mode hold -142.0 to -69.8 ps
                     (placement estimate), as in m11
Functional setup     -28.5 to +3.3 ps at SS, 3 cells resized; the functional
                     slack of 10,151 endpoints written
Shift-mode hold      repair_timing on the scan pins: 9 buffers; then 299
                     delay cells in front of register pins in 3 passes, each
                     within its pin's functional slack less 10 ps;
                     -93.6 to +10.5 ps (new nets estimated); one pin,
                     u_tx_shift.wires[123]/SI, refused the cell (RSZ-3017)
Drive                place2908 BUFx5 to BUFx10; four long clock leaves split
                     (leaves 19 to 22 of the gated tree, 2 to 15 loads each)
Window               BUFx24_ASAP7_75t_SL and HB2xp67_ASAP7_75t_SL, 71 pins
                     and 3 leaves slower, worst window slack +0.5 ps at any
                     corner (the same choice as m11); 317 cells, 633 nets
Window routing       first session stopped on u_rx_train.bad_mask[96]/SI
                     (DRT-1231); the new session: 609, 58, 39, 1, 0
                     violations
Slew                 0 pins over 300 ps at SS
Touch-up             extracted shift-mode hold -24.5 ps (u_fifo.
                     g_pointer_sync[3].u_rd_sync.stage[0]/D), 106 pins under
                     3 ps; 107 delay cells, +3.0 ps after; routed in its
                     session: 85, ..., 32, 29, 0 violations
==================== =========================================================

The shift-mode hold step's first form put a delay cell before every
missing pin and took 1,260 cells in four passes, most of them on the scan
enable pins of receive-tree registers (each up to 55 ps short, one cell
mending at most 62 ps). repair_timing mends those with few cells, since
they have no functional setup check, so it now runs first on the scan pins
alone.

The touch-up found the ECO's own estimate 35 ps optimistic on the FIFO's
read-pointer synchronizers. Those paths cross from the core tree into the
receive tree, whose shift-mode clock comes through the scan leg's new net,
which the ECO times with a placement estimate.

Routing
-------

m11's window ECO and p12's first try both stopped on DRT-1231 at
u_rx_train.bad_mask[96]/SI at 60% of the first iteration, and the retry in
the same session then carried the stopped attempt's count (492 in m11, 358
in p12, the figure at the stop) through every later iteration. The retry
now runs in a new session from the database as the stopped session left it
(eco_route.tcl), and there the first iteration went through with no stop.
A trial that marked the nets without guides for incremental global routing
by reconnecting a pin, in place of the whole global routing, gave none of
them guides (313 of 313); the check in the trial stopped the step, and the
whole global routing stays.

What was run differs from a rebuild in one point: the touch-up reads the
setup that the hold step's cells spent at each pin from
eco_shift_hold_spent.txt, which the hold step writes since a865848; p12's
hold step ran before that and wrote none, so p12's touch-up took each pin's
room from the functional setup step's figure alone. Sign-off's functional
setup passed regardless.

Sign-off
--------

``make signoff-rtm_channel RUN=signoff`` in the clone (6 threads):
**SIGNOFF PASS rtm_channel: 27 passed; not applicable: lock (no lock folder
in the clone), frozen, macros, antenna, rebuilt, levels, faults.**

=========================== ================================================
Figure                      p12
=========================== ================================================
Setup slack, func           +0.556 ps SS, +3.7 TT, +5.3 FF
Hold slack, func            +0.465 ps SS, +5.3 TT, +3.3 FF
Hold slack, shift           +29.5 ps SS, +14.6 TT, +3.3 FF
Clock slew                  50.4 ps worst
Power, workload window      15.77 mW (clock 4.83 mW)
IR drop                     0.57% (4.0 mV)
Cells                       30,203 synthesized, 29,954 placed
Cell area, utilisation      4,198.7 um2, 54.9%
Wire                        148,705 um, 315,317 vias, 0 router violations
DRC                         0 violations (10,147 stock markers not judged)
Record                      20 of 20 figures within 2% of runs/signoff.csv
=========================== ================================================

The functional setup and hold figures at SS are the TX window's two sides,
as in pw2 and m9. The layout picture in the README is p12's routed
partition, drawn by ``make picture-rtm_channel RUN=signoff
PICTURE_STAGE=6_final`` in the clone.

Own checks
----------

Run in the clone after the sign-off, ``make ... RUN=signoff``:

=============================== ==============================================
Target                          Result
=============================== ==============================================
make check-rtm_channel          pass
make measure-clocks-rtm_channel pass: insertion 185.0 / 136.3 ps, skew 70.3 /
                                60.6 ps (1,125 core_clk registers, 136 on the
                                spine), rx_fwd_clk 215.3 ps and 12.0 ps at SS
                                (SS / FF)
make sim-scan-rtm_channel       pass, 4 chains
=============================== ==============================================

The partition's core_clk skew is 70.3 ps at SS against m9's 61.8 ps: the
latest register is u_fifo.rd_select[5] at 185.0 ps, the earliest a spine
register at 114.7 ps.
