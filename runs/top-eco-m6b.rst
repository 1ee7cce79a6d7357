Run m6b: port budgets from the extracted tree in the top's ECO
==============================================================

Question
--------

Run m6's top sign-off missed functional setup by 25.3 ps at SS on 10
endpoints, from the port flit_out_credit into u_clock_ctrl.u_credits.count,
while the ECO's second round had read +5.1 ps in its own session. Why did
the ECO not see the miss?

Diagnosis
---------

Sign-off times each port against the mean register arrival of its clock
(the sign-off command's sdc.tcl, ``at_mean_arrival``), measured in its
own session with the routed database's parasitics. The flow measures it
once, in the clock step on placement estimates, and writes the reference
register into 4_cts.sdc and on to 5_route.sdc. The ECO loaded
5_route.sdc, so it kept the clock step's reference register,
u_rx_buffer.bypass_data[92], while sign-off's, after the clock lift and
the extracted wires, was u_ahb_regs.u_settings.mask_copy[0][14] at
377 ps at SS, about 20 ps later.

Probes on m6's final database, with sign-off's parasitics at SS and FF,
in an OpenROAD session of their own:

============================================== ===============================
Constraints in the session                     Worst functional setup, SS
============================================== ===============================
6_final.sdc (the clock step's reference)       -5.4 ps at u_credits.count[3]
flow.sdc read before the tree counts           -311.8 ps (budgets from the
                                               clock edge)
flow.sdc read again with the tree built        -25.9 ps at u_credits.count[3]
same, after reading the parasitics again       -25.9 ps
============================================== ===============================

With the budgets measured again, the session reads sign-off's figure
(-25.3 ps) within 0.6 ps. An input delay with a reference register can't
be replaced in OpenSTA (the sdc.tcl wrapper refuses it), so the ECO now
loads the flow's own constraints before the tree counts, reads the
parasitics, reads the constraints again with the tree built, and reads
the parasitics once more (commit 7b43934, flow/rtm_top/eco_repair.tcl).
The same probe read hold at -0.15 ps at FF on
u_training.g_rx[1].u_decoder.history[3] to history[4], sign-off's -0.1 ps,
with the flow's SPEF as with sign-off's.

Run m6b
-------

One more ECO round (round 3, no clock lift) at commit 7b43934 on a copy
of m6's final top, with m6's partition: extraction, the shift-mode hold
repair, the functional repair, the window ECO, the last routing ECO, and
the flow's finish and GDS: the commands of ``make eco-rtm_top`` for one
round with RTM_ECO_ROUND=3, without its first routing ECO, run from a
shell script outside the repository.

- shift-mode hold repair: -0.1 ps before, +15.0 ps after in its session,
  37 cells;
- functional repair: before, setup -25.9 ps and hold +12.9 ps; after,
  setup +5.0 ps and hold +12.9 ps; 6 cells new, moved or resized, 200 nets
  routed again; detailed routing ended with 0 violations.

Sign-off of the top (``signoff run signoff/rtm_top.toml -D run=signoff -D
channel_run=signoff --only slack,clocks,electrical,routing``, at 7b43934):

========================= ==========================================================
Check                     m6b
========================= ==========================================================
slack                     every timing item met at SS, TT and FF in both modes:
                          setup +7.7 ps at SS (u_training.link_state[2] into partition
                          0's cfg_tx_broadcast), TX window +0.3 ps, hold +13.6 ps at
                          FF, shift-mode hold +0.7 ps at FF; the check fails only on
                          the three pending rows of m6's misses, under which nothing
                          fails any more
electrical                pass
routing                   pass
clocks                    fail: port skew at FF 48.2 ps against 47.06 (5% of the
                          period), u_clock_ctrl.u_credits.count[2] at 292.8 ps against
                          a mean of 244.6 ps, 8 of 977 port registers over; SS 45.4 ps
                          and TT 46.5 ps pass
========================= ==========================================================

The u_credits registers hang on leaf 12 of the ungated tree, which is
fed over a long wire from clkbuf_2_2__f (the leaf's input arrives about
88 ps after that buffer's output at SS). m6's lift had left that leaf
where it was (runs/make-signoff-m6.rst); commit eb22fee lifts ahead of the
leaf split and into a window ending at 405 ps, which run m7 takes.

m6b is not a make signoff run and its databases are not released; it
shows that the budget fix closes m6's setup and hold misses.
