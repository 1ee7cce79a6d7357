Runs t9 and t9u: the top on m9's partition, and the upper clock split
=====================================================================

Question
--------

Block core_clk skew missed 100 ps in every top so far (113.4 ps at SS in
run m6). Run m8's routed top showed where the latest registers hang: one
upper net of the ungated tap, clknet_2_0__leaf_clk_ungated_net, carried
13 BUFx24 leaf buffers over up to 132 um, and its farthest loads saw 112
to 120 ps of wire delay at SS (a probe of the tree buffers' input wires on
m8's extracted top). The ECO's clock lift feeds such leaves from the net
above, which takes the parent's cell delay out but leaves the long wire,
and in run m7 it put those leaves 70 ps earlier than it had counted. Does
cutting such a net into runs, each behind a copy of its buffer placed at
the run's centre, bring those registers into the window without the lift?

What ran
--------

Run t9: commit 49e012c's top, from synthesis through routing, on a copy
of run pw2's partition, whose netlist, LEF and Liberty views are byte for
byte those of run m9's (``runs/make-signoff-m9.rst``). NUM_CORES 8. Its
ECO was stopped in the first round's detailed routing (below).

Run t9u: t9's routed top, with the ECO of the working tree that became
the next commit: rtm_split_upper_clock_nets (flow/rtm_top/clock_split.tcl)
in the first round ahead of the lift, for upper nets with more than 50 ps
of wire delay to a load at SS, in runs of about 60 um. NUM_CORES 6.

A probe on placement estimates of m8's top had taken clkbuf_2_0__f's
registers from 405 to 476 ps to 374 to 391 ps at SS, once the kept buffer
also moved to its own run's centre.

Result
------

The first ECO round of each, from the same routed top (setup -139.5 ps,
hold 8.7 ps before)::

   t9:  clock lift: 14 subtrees lifted   (11 leaves off clknet_2_0__leaf_clk_ungated_net)
   t9u: clock upper split: clknet_2_0__leaf_clk_ungated_net (82.3 ps to its farthest load), 9 of 14 loads on clkbuf_2_0__f_clk_ungated_net_upper1
        clock upper split: clknet_2_2__leaf_clk_ungated_net (56.8 ps to its farthest load), 10 of 13 loads on clkbuf_2_2__f_clk_ungated_net_upper0
        clock upper split: 2 nets, 2 buffer copies
        clock lift: 3 subtrees lifted
   both: eco repair: after repair (placed), setup 5.2 ps, hold 5.0 to 5.1 ps

t9u's first round routed to 0 violations in 17 iterations. Core_clk
arrivals of the top's own registers (SRAM clock pins and the partitions
left out), read by a probe session on the extracted database, from the
clock's edge:

==============================  ===================  ===================
Top registers                   SS (ps)              FF (ps)
==============================  ===================  ===================
t9, routed, before the ECO      334.0 to 441.9       222.0 to 328.1
t9u, after the first round      329.4 to 411.8       217.3 to 291.4
t9u, after the second round     329.6 to 411.9       217.5 to 291.6
==============================  ===================  ===================

The partitions' pins get the clock at 227.1 to 241.4 ps at SS and 171.9
to 185.1 ps at FF in t9u, and the partition's own registers lie 116.8 to
178.6 ps (SS) and 77.1 to 131.1 ps (FF) after its pin (run m9's
``make measure-clocks-rtm_channel``). Added up, the block would span
329.4 to 420.0 ps at SS (90.6 ps) and 217.3 to 316.2 ps at FF (98.9 ps).
Those sums are estimates, not ``make measure-clocks``, which times both
netlists flat.

Failed or unchecked
-------------------

- t9's ECO and t9u's ran side by side, and each first-round detailed
  routing took 23 to 25 GB. With 47 GB in the machine, t9's was stopped
  at 04:15 to keep t9u alive, so t9 has no ECO result and no sign-off. Two
  top ECOs must not run at once.
- The two ran at different thread counts (8 and 6), so their routing is
  not comparable net for net.
- t9u's second round read ``eco repair: before, setup -41.5 ps, hold
  9.8 ps`` and ``after repair (placed), setup 5.3 ps, hold 9.8 ps``, and
  its routing took 4 iterations to 0 violations (the first round's took
  17). Its run was stopped at 06:20, once the third round's extraction had
  been written, because a third round (35 to 60 minutes of routing on
  this machine) and sign-off could not end within the session. The probe
  of the table read that extraction.
- t9u has no sign-off. Its top was not taken through the third round, so
  the setup and hold that the extraction of the second round's routing
  shows are unknown. The steps after the rounds were started on the
  second round's database at 06:22: the window step swapped 103 port
  buffers, and the last routing step was still in its first detailed
  routing iteration at the end of the session, so no final database and
  no ``make measure-clocks`` exist.
