Run m9: make signoff of 9c7b4a9, the partition signed off
=========================================================

``make signoff SIGNOFF_RUN=signoff`` started at 01:30 on a clean clone of
commit 9c7b4a9 with an empty build folder and an empty HOME. The commit
runs the partition's clock tree, routing and ECO at 4 threads and every
other step at 8. A CI dry run and run t9 shared the machine with it.

The partition
-------------

The partition's flow went from synthesis to its views by 03:28. Every
stage repeated runs m8, pw and pw2 to the figure. Placement matched m8's
(``HPWL after 108867.5 u``), the first routing iterations matched pw's
(``Completing 70% with 3248 violations``), and the ECO read as pw2's::

   eco window: BUFx24_ASAP7_75t_SL and HB2xp67_ASAP7_75t_SL with 74 pins and 3 leaves slower, worst window slack 0.6 ps at any corner
   eco window: 116 cells changed or moved, 233 nets rerouted

The final netlist, the LEF and the three Liberty views are byte for byte
those of pw2.

The run was stopped when it reached the top's synthesis, because the top
could not go through routing, three ECO rounds, both sign-off runs and the
own checks before the session ended. Run t9 builds the top on the same
views (below). The partition's sign-off step and own checks were then run
in the clone with the targets that ``make signoff`` calls:

===========================  =================================================
Target                       Result
===========================  =================================================
make signoff-rtm_channel     SIGNOFF PASS rtm_channel: 27 passed; not
                             applicable: lock (no lock folder in the clone),
                             frozen, macros, antenna, rebuilt, levels, faults
make check-rtm_channel       pass
make measure-clocks-         pass: insertion 178.6 / 131.1 ps, skew 61.8 /
rtm_channel                  54.0 ps, rx_fwd_clk 212.3 ps and 9.8 ps (SS / FF)
make sim-scan-rtm_channel    pass, 4 chains
===========================  =================================================

Sign-off figures: functional setup +1.1 ps at SS (the TX window's setup
side), hold +0.6 ps at SS (its hold side), shift-mode hold +20.4 ps at SS
and +9.2 ps at FF, IR drop 0.62%, power 15.68 mW, 0 router violations.
The record check passes against runs/signoff.csv, which pw2 wrote.

This is the first time that a ``make signoff`` has built a partition that
signs off. The block is not signed off, since the run has no top.
