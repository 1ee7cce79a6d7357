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
runs going.
