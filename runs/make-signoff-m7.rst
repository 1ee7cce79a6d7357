Run m7: make signoff with the ports' budgets from the extracted tree
===================================================================

``make signoff SIGNOFF_RUN=signoff`` started at 13:14 on a clean clone of
commit eb22fee with an empty build folder and an empty HOME (NUM_CORES 8).
A first start at 7b43934 was stopped after 5 minutes, in the partition's
placement, so that the run would carry the lift window of eb22fee; the two
commits differ only in the top's ECO.

Levels through routing
----------------------

The partition and the top through routing ran as in m6: the top's first
ECO session read ``before, setup -245.7 ps, hold 13.3 ps``, as m6's did,
so both levels' routed databases equal m6's. The partition's ECO and
views took the same figures as the release run.

ECO of the top
--------------

Three rounds, each of extraction, shift-mode hold repair and functional
repair, with the ports' budgets measured again from the extracted tree in
each functional repair (their own sessions' lines)::

   round 1: shift-mode hold -136.9 ps before, 1,711 cells; functional repair before setup -245.7 ps, hold 13.3 ps;
            20 subtrees lifted; after repair (placed) setup -209.0 ps, hold -35.5 ps; 862 cells, 8,934 nets routed again
   round 2: shift-mode hold -63.8 ps before, 825 cells; before setup -309.9 ps, hold 10.9 ps; after setup 5.6 ps, hold 10.9 ps;
            33 cells, 3,599 nets routed again
   round 3: shift-mode hold -6.4 ps before, 46 cells; before setup -63.3 ps, hold 14.7 ps; after setup 6.0 ps, hold 14.7 ps;
            1 cell, 207 nets routed again

Round 1 tried detailed routing three times, as in m6: two tries stopped on
pins without access point (u_training.align_fields[10]/SI and
u_training.g_rx[2].u_decoder.samples[16]/D, then
u_training.g_rx[0].u_decoder.group_count[13]/SE and
u_ahb_regs.map_mask[1][80]/SI), each about 20 minutes in, and the third
passed with them listed. Rounds 2 and 3 passed on their first try.

The lift's estimate
-------------------

A probe read the top's register clock arrivals at SS on round 1's result
with round 2's extraction (OpenROAD session of its own, flow SPEF): the
top's core_clk registers ran from 312.8 to 414.4 ps, against 336.8 to
428.2 ps in m6's final top. The late end came in under the 414.8 ps that
m6's partition spines allow; the early end went below them. 108 registers
came before 325 ps, the lift's floor: the ungated leaves 0, 9, 10 and 11
(313.5 to 324.7 ps) and three split tx_path leaves. Leaves 0 and 11 had
been lifted past clkbuf_2_0__f after that buffer was lifted itself, with
23.3 ps counted for the stage they skipped, where their registers came
about 95 ps earlier: the stage is counted as the parent's cell delay,
and clkbuf_2_0__f's output wire is long. Counting the wire as well
rejected every leaf under that buffer in a probe on the same database and
left nine of them at 419 to 451 ps (commit 0793a2f keeps the cell-delay
count and says why).

Sign-off and own checks
-----------------------

The ECO ended at 18:29. To land within the session, the top's sign-off
was run beside make signoff with ``--only slack,clocks,electrical,routing``
(at eb22fee, into a folder of its own), together with ``make
measure-clocks RUN=signoff CHANNEL_RUN=signoff``. make signoff itself
ran the partition's sign-off, SIGNOFF OPEN with 26 checks passed and only
slack open (as in m2 and m6), and was stopped at the landing in the top's
sign-off (its DRC), so m7 has no top verdict, no verdict line and no make
handoff.

Top (``--only``):

- slack: functional setup -58.8 ps at SS on 7 endpoints, from partition
  3's fifo_underflow pin into u_training.fifo_error[3] (the endpoint that
  the ECO's first-round session had read at -181.8 ps in m6); the port
  paths from flit_out_credit that failed m6 are met; hold is met at every
  corner in both modes (the pending rows of m6's hold misses read
  "nothing fails under the pending row");
- electrical: 2 pins over the slew limit at SS, _54169_/B and _54176_/B
  at 347.4 ps against 320;
- clocks: port skew at SS 52.0 ps against 47.06 (5% of the period):
  the landing registers (u_landing.land_data[183] at 295.1 ps) come
  before the mean of 347.1 ps, 41 of 977 port registers over; clock slew
  at TT passes;
- routing: pass.

make measure-clocks (flat, both netlists):

============================ ===================== =====================
Figure                       SS                    FF
============================ ===================== =====================
block core_clk skew          120.3 ps (312.4 to    102.4 ps (210.5 to
                             432.7 ps), limit 100  313.0 ps)
partition launch spines      317.2 to 332.9 ps     within the partitions'
                                                   55.2 ps
top's own registers          312.4 to 432.7 ps     210.5 to 313.0 ps
gate arrival, partitions     219.2 to 233.1 ps     165.6 to 179.5 ps
gate arrival, flit paths     56.8 ps
skew in each partition       65.0 to 65.2 ps       55.1 to 55.2 ps
============================ ===================== =====================

Against m6 (113.4 ps at SS, 88.4 ps at FF) block skew is worse at both
corners: the early end went below the partitions' spines through the lift
estimate above, and the late end (u_training.g_rx[3].u_decoder.ones[6],
432.7 ps) came back after round 1, which had left it at 414.4 ps on the
flow's extraction; what moved it in rounds 2 and 3 was not looked at.
Commit ba06c6e goes back to m6's window (415 ps) and order, and keeps the
budgets and the three rounds.
