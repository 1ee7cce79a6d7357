The top's repair ECO
====================

The release run's top (build/rtm_top/signoff, stages of commit 99e3034)
was signed off with the routing and window steps of its ECO only: the
repair step had diverged in detailed routing (The release runs). This
record covers the runs that made the repair step work and added a
shift-mode hold step and a clock-leaf step to it. Each run copies the
release run's folder and runs ``make eco-rtm_top RUN=NAME
CHANNEL_RUN=signoff RTM_TOP_ECO_REPAIR=1 NUM_CORES=8``, which always starts
from the router's database (5_route_pre_eco.odb). Figures are at SS unless
a line says otherwise.

Why the repair step diverged
----------------------------

Its log showed the first detailed-routing pass at 929 violations and the
second at 109; then the router stopped on a pin without access point::

   [ERROR DRT-1231] Pin u_ahb_regs.u_status.snapshot_rewinds_added\[13\]$_SDFFE_PN0P_/SE does not have access point

The step then destroyed that cell's wires and called detailed_route a
second time in the same session, which began from 13,796 violations, as
if from a fresh start. The step now routes once a session: on DRT-1231 or
DRT-0206 it lists the cell or net in eco_repair_blocked.txt and stops
without writing, and the make target runs it again from the same
database, with the listed cells' nets routed again too (RTM_ECO_TRIES, 4).
To keep the router from losing pin access next to new cells in the first
place, the nets of every cell that abuts a changed cell in its row
(within RTM_ECO_NEIGHBOUR_UM, 0.3 um) are routed again as well.

Shift-mode hold
---------------

The release run's shift-mode hold misses at SS, by startpoint, from its
sign-off: scan_en into the fabric registers' scan enables (12 endpoints,
-158.7 ps), the AHB inputs into the fabric registers (257, -102.8 ps),
registers (58, -55.7 ps) and scan_in[16] (-57.1 ps); at FF, 289 register
endpoints (the CRC stage into the TX queue, the framer into the
partitions) and the flit inputs (about -13 ps). The fabric registers are
clocked about 250 ps after the scan clock's mean register arrival: in
shift mode scan_clk reaches the fabric root through 19 delay cells of the
fabric scan leg (clk_fabric_scan_delay_*), which balance the fabric tree
against the core trees' middle, while the ports count from the mean.

A new step (flow/rtm_top/eco_shift_hold.tcl) repairs hold once with the
shift constraints and the extracted parasitics of both corners, with the
kit's delay cells (HB*xp67) free for it, and lists its cells for the
functional repair, which holds them through its slew and setup repair and
routes their nets with its own. Its session read the worst shift-mode
hold as -147.4 ps at slow against sign-off's -158.7 ps at SS.

First try, run r1 (margin 15 ps): 453 cells new, moved or resized; the
session's worst hold went from -147.4 to -9.9 ps (a stitch TX port that
the step leaves to the window ECO). The functional repair then read setup
-73.3 ps before its repair (the shift-mode cells sit on some functional
paths) and -51.2 ps after it, at scan_out[15] only, and hold +5.0 ps with
366 buffers; 417 cells of its own, 912 neighbours and 3,335 nets were
routed again, from 5,110 violations after the first pass to none. The
window step kept the built forwarded clocks and swapped 29 port buffers
(setup +0.30 ps, hold +0.10 ps by its own timing).

Sign-off of the timing checks alone on r1 (``--only timing``):

- functional hold at FF met (the release run: -25.1 ps);
- shift-mode hold -18.8 ps at SS (46 endpoints, ahb_hwdata[30] into the
  settings mask), -2.9 ps at TT and -11.3 ps at FF (291 endpoints, the
  flit inputs into the landing registers), against -158.7, -111.1 and
  -75.7 ps;
- functional setup -165.4 ps in training (3 endpoints) and the scan
  outputs -146.8 ps, and two pins over the capacitance limit and eight
  over the slew limit (0.78 ns at place10996/A). The cause: the shift step
  had freed the delay cells with unset_dont_use, the database keeps the
  mark, and the functional repair then buffered a 170 um net with an
  HB1xp67 (wire16832). The shift step now bars the delay cells again
  after its repair, and the functional repair sets the flow's dont-use
  list when it starts;
- the clock slew at TT unchanged (124.8 ps at the CRC stage's leaf).

A second try at a margin of 35 ps (run r2) took 1,893 cells; the
functional repair then read setup -280.5 ps before and -72.3 ps after its
repair, into training's fifo_error, with the held shift-mode cells on
those paths, and 9,278 nets to route again. It was stopped, and the margin
stays at 15 ps. An earlier start of r2 had been stopped by killing make
while its openroad child ran on and wrote the run's database; the next
start read that database, and was discarded too.

Clock leaves
------------

The clock slew miss at TT (124.7 ps on 42 pins) is one leaf of the TX
flit-path tree, clknet_leaf_19_tx_path_clk_regs: one BUFx24 drives 26
registers spread from x = 30 to 219 um along the top edge. A new step in
the functional repair (flow/rtm_top/clock_split.tcl) cuts every flip-flop
leaf that spreads over more than 60 um into runs of about 60 um and gives
each run away from the buffer a copy of the buffer on the same parent
net. On the release run's routed database it made 18 copies on 17
leaves.

The run that was kept
---------------------

Run r2, third start (commit eb4ee71, margin 15 ps, with the clock-leaf
step and the dont-use fix): the shift step again took 453 cells (-147.4
to -9.9 ps by its own timing); the functional repair read setup -73.3 ps
before and -51.2 ps (scan_out[15] only) after its repair, hold +5.0 ps,
made 18 clock-buffer copies, and routed 4,402 nets again (804 cells of its
own, 1,214 neighbours) from 6,442 violations after the first pass to none.
The window step swapped 29 port buffers (worst side +0.10 ps by its own
timing). The run's folder replaced the release run's top as
build/rtm_top/signoff; the release run's top is kept outside the checkout.

Sign-off of its timing checks (``--only timing``) against the release run:

================================ ==================== ====================
Item                             Release run          With the repair ECO
================================ ==================== ====================
setup, func, SS                  -37.3 ps, 99         -10.2 ps, 21
scan outputs, func, SS           -51.2 ps (100 ps     met (20 ps outside,
                                 outside)             commit 089bd52)
hold, func, FF                   -25.1 ps, 230        -21.7 ps, 18
hold, func, TT                   met                  -2.8 ps, 1
hold, shift, SS / TT / FF        -158.7 / -111.1 /    -26.9 / -33.0 /
                                 -75.7 ps             -29.2 ps
slew, SS (pins over)             418.9 ps (9)         373.9 ps (9)
clock slew, TT                   124.7 ps, 42 pins    88.5 ps, 11 pins
port skew, SS / TT / FF          57.1 / 51.1 / 47.8   55.0 / 58.3 / 61.3
================================ ==================== ====================

What the clock-leaf step did besides: each copy of a leaf buffer hangs on
its parent net at the run's centre, so some parent nets now cross the
strip, and their far inputs read up to 401.1 ps of slew at FF
(clkbuf_leaf_37_clk_ungated_net_split1/A); the landing registers on the
ungated tap moved apart (port skew at TT and FF worse, and the new
functional hold misses are shift paths between landing registers, and
between RX buffer registers, whose clocks now differ). Placing each copy
beside the leaf's buffer, with only its output wire running to its run,
would keep the parent nets as they were; that was not tried.

Stitch budgets in shift mode (partition, not kept)
--------------------------------------------------

The partition's capture across the stitch in shift mode misses by about
123 ps at SS (Bombazine-RTM specification, Stitch ports in shift mode),
and the specification closes it with delay on the RX input side. A trial
on a copy of the release partition (run s1) counted both stitch sides from
the launch spine, with the clock arrival at u_tx_shift.wires[0]'s clock
pin as -reference_pin, and ran the shift-mode hold repair after the scan
leg. Sign-off of the timing checks alone, on the release database with
that SDC, read:

- output side +49.1, +31.3 and +21.0 ps, input side -179.7, -133.8 and
  -109.0 ps (SS, TT, FF): each side moved by 124.9 ps at SS, as if the
  reference arrived at 0;
- sdc failed: against the mean, the inputs' maximum read 3.881 ns (at
  least 4) and the outputs' minimum 0.1189 ns (at most 0).

In the ECO's own session the stitch RX inputs had no arrival at all
(report_checks found no path from stitch_rx_data[79], constrained or
not), and signoff's clock_arrival::at_vertex found only falling
transitions of scan_clk at the reference pin. The repair therefore saw 78
endpoints (worst -26.2 ps, none of them the RX capture registers' data
pins) and built no RX delay. The trial was reverted; the partition's
shift-mode stitch rows stay open, and the RX delay is not built.

Whole sign-off and own checks
-----------------------------

``signoff run signoff/rtm_top.toml -D run=signoff -D channel_run=signoff
--record`` on the kept run: SIGNOFF OPEN, 23 checks pass; open: ir (VSS
1.958%), slack, clocks, electrical and constrained (the rows above), and
levels, which stays open while the partition is. Power 239.04 mW.

Own checks on its final netlists (``make ... RUN=signoff
CHANNEL_RUN=signoff``): check-rtm_top, measure-slvt, measure-pins,
sim-scan-rtm_top and sim-reset pass. measure-clocks fails: block skew
143.5 ps at FF (release run 120.2). measure-timing fails: flat func setup
-10.2 ps at SS, hold -21.6 ps at FF, shift hold -119.6 ps at SS and -91.9
ps at FF (through the partitions' views: -16.3 and -21.6 ps). sim-wake
could not run: Verilator 5.046 stopped with an internal error on this
netlist (``%Error: Internal Error: ../V3TSP.cpp:355: No unmarked edges
found in tour``); it passed on the release run's netlist. This is listed
as a miss, and its cause was not looked into.
