The first make signoff (run m1)
===============================

``make signoff SIGNOFF_RUN=signoff`` ran as one command on a clean clone of
commit b9162e5, with an empty build folder and an empty HOME, from 14:13 to
16:57 (2 h 43 min, NUM_CORES 8 for the flow, ``-j 8`` for sign-off). It
rebuilt both levels to GDS, the ECOs included, wrote the partition's views
from its final database, and ran ``signoff run`` on each level. Then
``make handoff RUN=signoff`` ran to the end (4 min, 18 views and 3
reports in its manifest). Figures are at SS unless a line says otherwise.

Verdicts
--------

From the two sign-off runs::

   SIGNOFF OPEN rtm_channel (not signed off): 26 passed; open: slack; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF FAIL rtm_top (not signed off): 22 passed; failed: routing, slack, clocks; open: ir, electrical, constrained, levels; not applicable: lock, frozen, antenna, rebuilt, faults

The top's sign-off exits non-zero on FAIL, and make signoff stopped there,
before the own checks (``make signoff: FAIL at step signoff-rtm_top``).
make signoff now goes on past a sign-off run that does not pass and reads
its verdict from the report, so that the own checks always run. The own
checks of this record were run afterwards on the same folders, one target
at a time, as make signoff runs them.

The partition
-------------

Its sign-off matched the release run (build/rtm_channel/signoff) in every
recorded figure: the stitch TX window at -1.6 ps on 23 pins, shift-mode
hold on the stitch RX inputs -54.8 ps and on the stitch outputs -75.8 ps.

The top
-------

The top came out better than run r2, which ran the same ECO on the
release run's routed database, and failed on three new counts:

.. list-table::
   :header-rows: 1

   * - Item
     - r2
     - m1
   * - functional setup, SS
     - -10.2 ps, 21 endpoints
     - -25.7 ps, 1 endpoint (partition 3's rx_slice_data[9] into u_rx_check.partial_q[6])
   * - functional hold, FF / TT
     - -21.7 ps, 18 / -2.8 ps, 1
     - -5.4 ps, 2 / met
   * - shift-mode hold, SS / TT / FF
     - -26.9 / -33.0 / -29.2 ps
     - -6.2 (6 endpoints) / met / -35.3 ps (56)
   * - slew, SS
     - 9 pins, 373.9 ps
     - 1 pin, 326.4 ps (scan_in_8_port_buffer11099/Y)
   * - clock slew, TT
     - 88.5 ps, 11 pins
     - 84.9 ps, 9 pins
   * - port skew, SS / TT / FF
     - 55.0 / 58.3 / 61.3 ps
     - met at every corner
   * - static drop, VSS
     - 1.96%
     - 1.513%
   * - routing
     - pass
     - 2 M6 spacing markers
   * - power
     - 239.04 mW
     - 238.66 mW

Its slack, clocks and routing checks fail. Five pending rows had nothing
left under them (hold at TT in both modes, port skew at each corner), and
sign-off fails a stale row. Routing reports 2 M6 spacing markers between
the core_clk trunk's east leg and net9248 at (418.97, 55.39) um, although
the ECO's last detailed-routing pass ended with 0 violations. That
cause was not looked into. The pending rows were updated to this run
after it.

The ECO's log: the shift-mode hold step took its worst miss from -113.9 to
+3.4 ps by its own timing, with 444 cells; the functional repair split 15
clock leaves and left setup +5.1 ps and hold +5.0 ps by its own timing,
with 716 cells new, moved or resized, 1,125 neighbours and 4,095 nets
routed again; detailed routing ended at 0 violations in its first session.

Own checks
----------

Each own check was run on the run m1 folders:

- check-rtm_channel, check-rtm_top, measure-slvt, measure-pins,
  sim-scan-rtm_channel, sim-scan-rtm_top and sim-reset pass.
- bench-depth4 passes (the receive latency at DESKEW_DEPTH 4 and 2).
- sim-wake passes: the six regional gates open one per cycle at most, in
  order, within 8 cycles (10 sleeps and 10 wakes; Verilator build 247 s,
  simulation 188 s).
- measure-clocks fails: block core_clk skew 167.3 ps at SS and 127.5 ps at
  FF against 100. The six gates arrive at 221.5 to 238.3 ps at SS, within 250.
  Insertion is 486.6 ps at the top's own registers and up to 402.4 ps in the
  partitions, within 595.
- measure-timing fails. Flat timing: functional setup -34.0 ps at SS on
  52 endpoints, hold -5.4 ps at FF, and shift-mode hold -107.9 ps at SS and
  -88.1 ps at FF.

Why the shift-mode hold step and sign-off disagree
---------------------------------------------------

The shift constraints time the ports from the register whose clock arrival
is nearest the mean at every loaded corner (``at_mean_arrival``). Sign-off
times each corner in a session of its own. The ECO's shift-mode session
loads the slow and fast corners together. On run r4 (the r2 ECO with the
clock-leaf copies beside their buffers and a 22 ps shift margin), the path
from ahb_haddr[3] into u_ahb_regs.access_word[1] was timed on the final
database with the flow's extraction:

- slow corner alone: reference at 723.7 ps, slack -2.2 ps;
- slow and fast corners: reference at 706.6 ps, slack -19.3 ps;
- sign-off at SS: u_landing.land_data[84] at 696.2 ps, slack -29.6 ps.

Loading the corners as sign-off does is therefore not enough by itself.
Run r5 repeated run m1's ECO with the typical corner loaded in the
shift-mode step as well. The step's figures were the same as m1's, to the
cell (-113.9 to +3.4 ps, 444 cells), so that change was not kept. The
remaining 27 ps between a slow-only session and sign-off's SS session was
not explained. The sessions differ in their parasitics (the flow's
extraction against sign-off's own), and the flow reads the constraints
twice. Neither was tried alone.

Runs r3 and r4: clock-leaf copies beside their buffers
------------------------------------------------------

In r2 the clock-leaf step placed each buffer copy at the centre of its
run of registers, and the copies' inputs read up to 401 ps of slew at FF,
since their parent nets crossed the strip. Runs r3 and r4 copy run r1 (the
release run's routed top) and place each copy beside the buffer that it
copies, so that only its own leaf wire reaches its run. r3 (shift-mode
margin 15 ps, 4 threads) was killed by the kernel's out-of-memory killer
in detailed routing (21 GB, beside run m1's routing). r4 (margin 22 ps, 3
threads) finished and was timed by ``signoff run --only timing``:

- functional setup -52.7 ps at SS on 7 endpoints, from partition 3's
  fifo_underflow pin into u_training.fifo_error[2], through two HB4xp67
  delay cells that the shift-mode step had put on the path (105 ps each);
- functional hold -10.1 ps at FF on 14 endpoints (r2: -21.7 ps on 18), and
  met at TT;
- shift-mode hold -29.6, -33.6 and -29.9 ps at SS, TT and FF, unchanged
  from r2, since the step and sign-off time the AHB inputs from different
  reference registers (above);
- port skew met at TT and FF, 51.8 ps at SS (r2: 55.0 ps);
- slew over the limit on 3 pins at SS, the worst place10996/A at 455.2 ps;
  the copies' inputs no longer appear;
- the wake stagger simulation (make sim-wake) passed on r4's netlists in
  452 s, where Verilator had stopped with an internal error on r2's.

The wider margin put delay cells on functional paths, so r4 was not kept.
The copy placement is not committed. Run r5 also places the copies so, and
was still routing when this record was written.
