Testbench and mutants
=====================

Runs of ``signoff run signoff/LEVEL.toml --only design,bench`` and
``--only mutants`` on the RTL and bench of the commit named.

Bring-up
--------

The first bench against the RTL failed every run at start-up (STATUS 0, link
down for 12,000 cycles). The bench's AHB master and router models drove on
the rising edge of the port clocks, while the DUT's flip-flops sit behind the
clock muxes and gates. Verilator then let the DUT sample some inputs after
the bench had changed them, so a settings write took the data of the
previous write. The RTL and the netlist that Yosys reads for mutants resolved
the race differently::

  ERROR at 18.349 ns: DUT router: no flit_in_credit in cycle 4 after reset

The master now drives and samples on the falling edge, the router ports
reach the DUT 100 ps after the edge and are sampled at the falling edge, and
the core reset is released between edges (commits aaf07e5 and e3d84f0). All
eleven runs pass since.

Mutants
-------

============ ========= =============== =============== =================
Level        Commit    All (at least   Control (at     Verdict
                       26 of 30)       least 14 of 20)
============ ========= =============== =============== =================
rtm_channel  a59b567   25 of 30        15 of 20        fail
rtm_top      e3d84f0   25 of 30        11 of 20        fail
rtm_channel  9520c20   30 of 30        18 of 20        pass
rtm_top      9520c20   28 of 30        14 of 20        pass
rtm_top      7a9aa01   28 of 30        13 of 20        fail
rtm_channel  7e79a95   30 of 30        18 of 20        pass
rtm_top      7e79a95   29 of 30        17 of 20        pass
============ ========= =============== =============== =================

The survivors of the first draw got better tests rather than design
changes: exact COUNT_DATA and MASK_DATA after each training, a retrain with
other faults, delayed wires across the whole channel, and bad wires low in
the DUT's TX direction so that the high lane-map selects are used.

Remaining survivors at commit 9520c20:

=========== =============================================================== ==========
Level       Mutant                                                          Draw
=========== =============================================================== ==========
rtm_channel rtm_rx_train.sv:159, bit 8 of the step counter stuck at 0       control
rtm_channel rtm_deskew.sv:44, '!found[w]' stuck at 1 in the lock window     control
rtm_top     rtm_sync.sv:17, rx reset synchronizer stage as the arm sync's   all
            reset condition
rtm_top     rtm_deskew.sv:37, reset constant of the offset clear inverted   all
rtm_top     rtm_train_decoder.sv:154, reset constant of map_start inverted  control
rtm_top     rtm_rx_train.sv:187, bit 7 of the bad-wire count stuck at 0     control
rtm_top     rtm_cdc_fifo.sv:162, 'pop && !empty' stuck at 0 (read stop)     control
rtm_top     rtm_training.sv:426, bit 3 of the ALIGN timeout counter         control
rtm_top     rtm_clock_ctrl.sv:263, arming when the next phase is asleep     control
rtm_top     rtm_prbs_check.sv:43, error count saturation compare stuck at 1 control
=========== =============================================================== ==========

These are weaknesses of the bench that stand, each within the bars. No run
reaches them yet: the counter bits need a count or a step past 255 in one
training, the ALIGN timeout an alignment that fails for 4,096 cycles, and the
reset constants and the read stop a reset or a pop in exactly the cycle they
guard. A better test for each is the next verification work.

Coverage and the fault runs
---------------------------

Coverage was first measured with ``signoff run signoff/LEVEL.toml --only
design,bench,coverage`` on commit 154fbf7 with the longer retrain wait. Both
levels already met the bar of 90% of lines and branches. The runs then got the
cases that the specification sets and that no run reached: the ALIGN time-out,
a FIFO out of range, CTRL.link_enable, a retrain written during training, both
sides asking for sleep at once, a request ended by a router flit, faults during
idle entry and the time limit of an idle entry without progress, and the
register words that hold no wire. The mutants were run again at both levels
with ``--only design,bench,coverage,mutants``.

============ ============ ==================== =================== ========== ==========
Level        Bench        Lines                Branches            All        Control
                                                                   mutants    mutants
============ ============ ==================== =================== ========== ==========
rtm_channel  154fbf7      94.5% (274 of 290)   95.8% (113 of 118)  not run    not run
rtm_channel  11 runs now  95.2% (276 of 290)   96.6% (114 of 118)  30 of 30   18 of 20
rtm_top      154fbf7      96.2% (1353 of 1407) 94.7% (608 of 642)  not run    not run
rtm_top      11 runs now  97.7% (1375 of 1407) 96.6% (620 of 642)  28 of 30   14 of 20
============ ============ ==================== =================== ========== ==========

The mutant figures equal those of commit 9520c20 at both levels, so the bars are
still met, at the top with no margin in control logic (14 of 20). The same
survivors stand, and one more mutant of the top's draw was proved equivalent.

The new run fifo_range fails on the RTL of commit 154fbf7::

  [6109.0 ns] eight skipped edges on RX channel 2: IRQ_STATUS 0x00000009 and ahb_irq 0, expected the FIFO error interrupt
  [9377.0 ns] eight extra edges on RX channel 1: IRQ_STATUS 0x00000009 and ahb_irq 0, expected the FIFO error interrupt
  ERROR at 9480.104 ns: no FIFO error interrupt after eight skipped edges on RX channel 2 and eight extra edges on RX channel 1

Both FIFO flags are raised and each retrains the link once, with no flit lost,
but the FIFO error interrupt and STATUS[11:8] never show them. The training unit
clears its FIFO error status when a training starts, and an unmasked FIFO flag
starts that training in the same cycle, so the flag is cleared as it is
recorded. While one run fails, sign-off measures neither coverage nor mutants, at
either level::

  ERROR coverage     1 of 2 items passed, 170 s
          error run: run test=fifo_range of rtm_tb does not pass: BENCH FAIL, ...
  OPEN  bench        16 of 17 items passed, 172 s
  ERROR mutants      0 of 1 items passed, 455 s
          error run: with no mutant on, run test=fifo_range of rtm_tb does not pass on the RTL as Yosys reads it: ...

The figures in the table above were therefore measured with fifo_range taken out
of the run list. In the coverage data of fifo_range itself both the overflow and
the underflow branch of rtm_cdc_fifo are reached.

The training unit now keeps an unmasked FIFO flag that starts a training as
that training's cause, and clears it once the link is up again, so the
interrupt is raised and STATUS[11:8] reads clear after the new training. With
that change all twelve runs pass at both levels (``signoff run
signoff/LEVEL.toml --only design,bench``, 17 of 17 items). Coverage and
mutants were then measured on commit 8544526 with all twelve runs
(``--only design,bench,coverage`` and the CI steps' ``--only
lock,design,bench,mutants``):

============ ==================== =================== ========== ==========
Level        Lines                Branches            All        Control
                                                      mutants    mutants
============ ==================== =================== ========== ==========
rtm_channel  96.6% (280 of 290)   98.3% (116 of 118)  30 of 30   18 of 20
rtm_top      98.0% (1381 of 1409) 96.9% (625 of 645)  28 of 30   14 of 20
============ ==================== =================== ========== ==========

The survivor rtm_training.sv:426 (bit 3 of the ALIGN time-out counter) is now
reached by partner_reset, which counts 4,093 ALIGN flits before the DUT trains
again, with and without the mutant. With the bit inverted the counter visits
each group of 16 values in another order and reaches 0xFFF in the same cycle,
so the mutant changes no output, although the proof did not finish.

Bench figures
-------------

================================ ============ ==================
Figure                           Limit        Commit 9520c20
================================ ============ ==================
bench_payload_gbps               510.0        510.0
TX latency, worst                6 cycles     6
RX latency, worst (workload)     16 cycles    12
RX latency, worst (wander)       16 cycles    13
Bench time, 11 runs              40 s         about 20 to 33 s
================================ ============ ==================

The bench time depends on the machine's load; 33 s was measured with other
runs going. With the runs above, sign-off measured 24.2 to 29.6 s for the eleven
runs and 23.9 to 31.9 s for all twelve, against 22.4 and 24.3 s for the eleven
runs of commit 154fbf7. fifo_range takes about 1.6 s, and the spread comes from
the machine's load.

The RTL changes of commit 7a9aa01 (the gated training and mask copy, the
6-cycle wake and the per-channel mask word select) drew a new sample at
the top, and 13 of 20 control mutants were caught. Commit 7e79a95 added
checks from the specification to three runs: sparing ends with a core reset
and a training with eight wires of every RX channel stuck at 1 for more
than 255 checked bits and 128 forced wires on RX channel 1 (STATUS,
MASK_DATA, COUNT_DATA reading 255, and the lane map frames), sleep_wake
adds a flit and a CTRL.wake write that arrive after the DUT has armed, and
fifo_range adds a sleep, a wake and eight skipped edges on RX channel 3.
These catch mutants 91, 93, 108 and 109 of the new sample.

Remaining control survivors at the top at commit 7e79a95, each of which
changes nothing that a port or register shows:

=========================================================== ===============================
Mutant                                                      Why no bench sees it
=========================================================== ===============================
rtm_train_decoder.sv:154, reset constant of map_start       every load that shifts bits
inverted                                                    starts with a map_start pulse
rtm_training.sv:433, bit 3 of the ALIGN timeout counter     the count still reaches 0xFFF in
inverted                                                    cycle 4095
rtm_train_decoder.sv:114, reset constant of ones inverted   ones is cleared at every frame
                                                            start before it is read
=========================================================== ===============================

The bench's 12 runs took 28.6 s together in that run.
