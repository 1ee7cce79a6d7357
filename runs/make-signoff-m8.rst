Run m8: make signoff of c084ae9, stopped in the top's first ECO round
====================================================================

``make signoff SIGNOFF_RUN=signoff NUM_CORES=8`` started at 19:33 on a
clean clone of commit c084ae9 with an empty build folder and an empty HOME.
Runs pz, pw, pw2 and a CI dry run shared the machine with it.

What it reached
---------------

- The partition through its ECO and views by 21:04: the window ECO read
  ``worst window slack -0.4 ps at any corner`` and the slew ECO ``0 pins
  over 320 ps``. Its placement (3_place) is the one that runs pz, pw and
  pw2 took from 4_cts on. Its window tables at SS are the source of the
  leaf-net finding in ``runs/partition-window-pw.rst``.
- The top through routing by 23:07.
- The top's ECO, round 1: shift-mode hold ``-136.9 ps before, 15.0 ps
  after``, 1,711 cells; ``before, setup -245.7 ps, hold 13.3 ps`` (as m6
  and m7, so the routed top equals theirs); ``clock lift: 14 subtrees
  lifted``; after repair (placed) setup -181.8 ps, hold -4.7 ps. The first
  detailed routing stopped with DRT-1231 on u_training.align_fields[10]/SI
  and u_training.g_rx[2].u_decoder.samples[16]/D, the same pins as m7's
  first try, and the second try was routing when the run was stopped at
  00:12.

It was stopped because its top ECO, both sign-off runs and the own checks
could not end within the session, and because the partition flow had
moved on (commits 4e4e7f0 to 728898c) so that its sign-off would no longer
judge the flow at hand. It has no verdict.

What it showed
--------------

Nothing new on the top: its flow through routing and its first ECO
session repeat m6 and m7 to the figure. The probe of the capture across
the stitch on its partition (the specification's table) used its routed
database before and after the scan leg.
