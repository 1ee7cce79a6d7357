First routed partition
======================

Run ``build/rtm_channel/r2``: the RTL of commit 8392e25 for the partition
(unchanged since run p3, whose synthesized netlist the run starts from),
the flow of commit 8392e25 with the scan stitcher's per-tree chains, taken
through ``do-1_synth``, floorplan, placement, the clock step with the
launch spine, routing, the stitch TX window ECO (flow/rtm_channel/
eco_window.tcl), fill and GDS on 8 threads. The views for the top were
then written from the final database, one corner a session.

One step was done by hand and is not in the committed flow of that
commit: the spine script had given its new nets the names of their
drivers, which a Verilog netlist cannot hold, so sign-off's netlist
reader stopped. The 143 nets were renamed with a _net suffix on the
routed database before fill, by a scratch script. The spine and trunk
scripts now name their nets so (commit 8b5409a).

Results
-------

=================================== ================== ==========================
Figure                              Value              Source
=================================== ================== ==========================
Cells after routing                 29,802             final netlist
Cell area, utilization              4,253 um2, 48%     fill step
Global route overflow               0                  5_1_grt.log
Detailed route violations           10,582 to 0 in 7   5_2_route.log, 52 minutes
                                    iterations
ECO route violations                0                  eco_window.log
Stitch TX window, own check (SS)    setup +5.2, hold   window_scan.tcl on
                                    +3.5 ps            6_final
Stitch TX window, own check (FF)    setup +9.9, hold   as above
                                    +10.7 ps
Stitch TX window, sign-off (SS)     setup -9.3 ps,     signoff slack
                                    121 endpoints
core_clk tree insertion (SS / FF)   258.0 / 142 ps     make measure-clocks-
                                                       rtm_channel
core_clk tree skew (SS / FF)        108.9 / 97.3 ps    as above, limit 80
Launch spine (SS)                   107.0 to 116.4 ps  as above
Gate arrival (SS)                   44.0 ps            as above, limit 250
rx_fwd_clk insertion, capture       219.5 ps, 5.6 ps   as above, limits 350, 80
skew (SS)
Scan shift, 4 chains                pass               make sim-scan-rtm_channel
=================================== ================== ==========================

Diagnosis
---------

Routing closed without overflow, and detailed routing converged in seven
iterations. The ECO timed the stitch TX window one corner a session for
eight pairs of forwarded-clock branch cells on the routed database and
swapped the branch's leaf copy from BUFx24 to BUFx16f, which moved the
worst window slack from -1.9 ps to +3.5 ps at both corners by its own
measure::

  eco window: BUFx16f_ASAP7_75t_SL and HB2xp67_ASAP7_75t_SL, worst window slack 3.5 ps at either corner
  eco window: 1 cells changed or moved, 2 nets rerouted

Sign-off reads the same window 14.5 ps worse at SS, so the window is not
met at sign-off (see the sign-off section below). The difference between
the two measures is not explained yet; the ECO's scan should be held to
sign-off's figure before its pick is trusted.

The core_clk tree's skew misses its 80 ps limit at both corners. The
launch spine, judged apart, is clocked about 140 ps ahead of the tree's
mean, as the clocking document sets out.

Sign-off
--------

``signoff run signoff/rtm_channel.toml -D run=r2`` ran whole on this
database (sign-off configuration of the working tree at commit 8544526):
21 checks passed, 7 were not applicable and 6 failed::

  SIGNOFF FAIL rtm_channel (not signed off): 21 passed; failed: gatesim, structure, crossings, slack, clocks, record

===================== ======= ==========================================================
Check                 Result  Cause and what followed
===================== ======= ==========================================================
placement, grid,      pass    routed with 0 violations, LVS clean, DRC 0 (10,639 stock
routing, lvs, drc             markers of the kit aside), static drop 0.59% (4.2 mV)
electrical, sdc,      pass
constrained,
exceptions, corners,
parasitics, equiv,
rtl, size, design,
bench, coverage,
mutants, power, ir
gatesim               fail    every run stopped in its first cycle from all ones on the
                              TX queue's collision assertion, before the reset had
                              acted; the assertion now waits for a reset (commit 8bd2ec9),
                              and ``--only gatesim`` then passed 24 of 24
structure             fail    the lock-up latch of chain 0 was not listed, and two
                              pending rows of the unstitched netlist had nothing left to
                              match; both mended in the configuration
crossings             fail    the receive chains end on receive-tree registers that
                              drive scan_out, timed against core_clk in functional mode;
                              an entry of scheme other now lists them
slack                 fail    stitch TX window setup -9.3 ps (SS), -5.6 (TT), -3.9 (FF);
                              shift-mode hold between the trees -66.7 ps; tx_fwd_clk as
                              data in shift mode -145.5 ps (signoff/pending)
clocks                fail    the launch registers sit 96.3 ps ahead of the mean register
                              arrival at SS, against 47.1 ps (signoff/pending)
record                error   runs/signoff.csv has no row yet
===================== ======= ==========================================================

The functional setup and hold of every register path were met at all
three corners. Power on the workload's steady window is 19.1 mW, of which
8.2 mW is the clock.

What was not checked
--------------------

The partition views come from this run, but the top was not routed with
them yet. The ECO's pick rests on the project's own window measure, which
differs from sign-off's.
