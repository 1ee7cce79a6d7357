RTL repair: reset, training, sleep and the register crossings
=============================================================

Ten faults were found by driving rtm_top through its ports against the
specification and the interface page. Each got a bench step that fails on
the RTL of b26037a, then a mend. The lines below are the steps' own ERROR
lines on that RTL. After the mends, all of the bench's steps pass (the
steps were written as runs of their own and then folded into the twelve
runs that sign-off's design check allows, see `Folding`_).

Faults and mends
----------------

===== ============================================ ============================================================
Fault Cause                                         Mend
===== ============================================ ============================================================
1     A channel reset that began and ended while    The receive reset synchronizer takes reset_seen, which
      rx_fwd_clk was stopped never reached the      holds until the receive side has been seen in reset, and
      receive side, so the RX engine stayed in      sts_train_done is qualified with sts_rx_ready (61eb382)
      DONE with the old masks and the link stayed
      in training
2     An RX engine took whatever arrived in its     The engine checks that the partner's lane map preamble
      512 check cycles, so a partner that           follows the checked PRBS at its place, and searches again
      restarted during this side's PRBS check       when it does not. The specification's Lane map exchange
      failed every channel for good                 says how a training with a failed channel ends (6f21ee0)
3     The settings handshake reset the core side's  Neither side of the handshake resets its toggle alone, the
      acknowledge on a core reset while the fabric  core side's acknowledge holds through a core reset, and the
      side's toggle kept its value, so the bus      replay starts from the first snapshot after the reset.
      stalled for the whole reset, and a short      The AHB reset crosses from a fabric_clk register
      reset put the two sides out of step           (7de4476, bfb6358)
4     The status handshake reset the fabric side's  The request toggle and fields hold through an AHB reset,
      toggle on an AHB reset alone, so a short      and the first answer after it is dropped (7de4476)
      reset left two requests circulating
5     Clock control released tx_hold and STATUS     tx_hold stays high through the edge that ends the wake,
      took ACTIVE for two cycles at the end of a    and STATUS holds for that cycle and the next (0888372)
      wake, so a data flit left before the ALIGN
      phase
6     The aligner's aligned flag held from the      aligned is true only inside the ALIGN phase, after its
      last ALIGN phase through sleep, so the first  first cycle (bb08d21)
      ALIGN flits of a wake carried it
7     The answering side armed its SLEEP_DONE       The answering side arms no detector. It leaves its answer
      detectors from its answer, while the          only on the partner's SLEEP_DONE with a good CRC, then
      requester could still give up and send data   drops fifo_run and reads each FIFO empty (e97274a)
      whose payload looks like SLEEP_DONE
8     An RX engine that never reached its mask      A channel whose engine has reported no mask 1024 cycles
      step never failed its channel                 after the first engine reported is failed (f722307,
                                                    1f667bb)
9     The TX mode register reset to data mode, so   mode_q resets to a broadcast of 0 (1003089)
      one framed IDLE flit followed every
      partition reset
1     The FIFO's read side left the same reset at   The read side waits for sts_rx_ready too, so both halves
      once, its write side only when the clock      of the FIFO start empty (3c739e8)
      ran, so after a retrain written during sleep
      their pointers no longer matched (fifo_level
      up to 12 of 8, overflow in the ALIGN phase)
10    train_done was a compare of the 3-bit state   train_done is a receive-domain register (1b4026d). fifo_run
      into rtm_sync, safe only because Yosys        had the same hazard at the top, an AND of two levels into
      recodes the FSM                               the partition's synchronizer, and now comes from one
                                                    register (b33d4c7)
===== ============================================ ============================================================

Each mend changed what the documents say in the same commit. The crossing
waivers name the new registers: u_rx_train.train_done and
u_rx_reset.reset_seen in the partition, channel_fifo_run and
u_ahb_regs.ahb_reset_fabric at the top.

Tests on the old RTL
--------------------

===== ==================================================================================================
Fault First ERROR line on b26037a's RTL
===== ==================================================================================================
1     ``after the stall of rx_fwd_clk[3]: link not active after 5096 cycles (STATUS 0x00000801 ...)``;
      ``retrain from sleep: link not active after 9192 cycles (STATUS 0x00000001 ...)``
1     ``retrain from sleep 3: link not active after 5096 cycles (STATUS 0x00000002 with CTRL
      0x00000003, partner link state 4)``, the FIFO's read side, on 3c739e8's parent with the
      wander step of the next commits
2     ``partner retrain: link not active after 6064 cycles (STATUS 0x000000f1 ...)``
3     ``core reset 1: the IDLE_CYCLES write 10 fabric cycles into the reset took 136 wait states,
      expected none with no settings message in flight``
4     ``short AHB reset 3: STATUS reads 0x00000000 at fabric edge 0 and 0x00000003 at edge 1, expected
      zero until the second snapshot after the reset``
5     ``wake 0 on CTRL.wake: STATUS read back to back shows link states 5 3 2, against the wake order
      5, 6, 2, 3``
6     ``wake by the partner's router: ALIGN flit 1 of the wake carries the aligned flag 8 cycles after
      tx_fwd_clk[3] restarted, before the DUT can have aligned``
7     ``request given up, asked again later: the DUT sent SLEEP_DONE 23 cycles after the partner gave
      up its request, before the partner sent its own``
8     ``nine wires high: RX channel 2 not marked failed after 4952 cycles (STATUS 0x00000001,
      IRQ_STATUS 0x00000000)``
9     ``reset wires: DUT TX channel 3 has 25 wires high (low word 0x0001a5c3) before the first marker``
10    ``SYNC SOURCES FAIL: 9 findings`` from ``make check-sync-sources`` (u_train_done_sync in the
      partition and in each copy, and u_run_sync in each copy)
===== ==================================================================================================

The look-alike step of sleep_wake, which had accepted the retrain that fault
7 caused, now fails on the old RTL with ``look-alike after the DUT agreed:
the DUT sent a flit with a bad CRC 20 cycles after the partner gave up its
request, so it left the link``.

Folding
-------

Sign-off's design check takes twelve runs at most, and the steps were first
written as eight runs of their own (20 in all, ``fail bench/runs: 20 runs
(at most 12)``). Those of faults 3 and 4 end the core_reset and ahb_reset
runs. The others now end an older run, each from an active link:

===================== =================================================
Host run              Steps at its end
===================== =================================================
core_reset            TX wires after a retrain, in the PRBS step and
                      after a core reset (fault 9), then the settings
                      handshake (fault 3)
fifo_range            a 200-cycle stall of rx_fwd_clk[3] (fault 1)
sleep_wake            wake order, the wake's aligned flag, a withdrawn
                      request with look-alike payload, a retrain from
                      sleep (faults 5, 6, 7 and 1)
stuck_after_training  an RX engine that never reaches its mask step
                      (fault 8)
partner_reset         partner restarts in the PRBS step (fault 2)
ahb_reset             the status handshake (fault 4)
wander                eight retrains from sleep (fault 1, the FIFO's
                      read side)
===================== =================================================

The check that the TX wires stay low after a core reset is on in every run.

The FIFO's read side was found after the folding: with the sleep steps in
another order, sleep_wake failed on the mended RTL (STATUS 0x00000e01, FIFO
errors on RX channels 1 to 3, ``retrain from sleep: link not active after
9192 cycles``). Whether the fault shows depends on the write pointer left
by the sleep, so wander now ends with eight retrains from sleep after
traffic of different lengths. With the fault, rounds 3 and 6 fail (write
pointers 3 and 2 at the sleep, where pointers 1 to 3 fail). The step does
not steer the pointer, so a change in earlier steps can move the values
and lose the catch.
The eight step names stay in the dispatch for runs by hand.

tb/faults/ holds one patch a fault that undoes its mend, and the top's
configuration lists each as a [[fault]] with the run that must fail (fault
10's with ``make check-sync-sources``). ``signoff run signoff/rtm_top.toml
--only faults`` on fe79953 read ``PASS faults 9 of 9 items passed, 294 s``,
before the tenth patch, that of the FIFO's read side, was added.
Fault 7 is caught by sleep_wake's older look-alike step, ahead of its own
folded steps.

stuck_after_training failed from some random starts (5 of 30 seeds, 14 of
60 with the same seeds from all ones), because its TX wire stuck at a level
that also damaged IDLE flits, so the partner's run of 32 bad flits could
retrain the link before the DUT's fourth rewind. Both outcomes are allowed
by the specification. The run now sticks each wire at its IDLE level, and it
passes for seeds 1 to 60 from random starts and from all ones.

Not covered and weak
--------------------

- Fault 8: a forwarded clock stopped for more than 1024
  cycles after the other channels report fails its channel until it
  reports.
- Fault 2: a cut start step followed by PRBS that happens to look like the
  preamble passes the engine's check (estimated below 1e-4 a cut).
- Fault 7: the answering side counts an empty FIFO as stopped after 12
  cycles, a synchronizer-latency figure with margin and not a proved bound.
- At DESKEW_DEPTH 4, sparing's inverted wire reads 247 errors where the
  run expects 255, since the receive reset now releases about 3 cycles
  later and the engine locks one marker later; the mask is right.
  stuck_after_training fails at depth 4 on the old RTL as on the new.
- No run has a wire stuck after training that also damages IDLE flits,
  where either side's retrain rule may fire first.
- The partner model still arms its detectors when it answers a request, the
  old rule. No run has the DUT give up after the partner answered.
- Mutants: the repair left three new survivors. One got a better test (the
  activity detector's history, caught by sleep_wake once the partner stops
  a forwarded clock with its toggle at 1), one a reason shown by a probe
  and then proved equivalent by sign-off on fda5fb6 (bit 8 of rtm_rx_train's
  step in the start step), and rtm_deskew's
  ``!found[w]`` held at 1 stays open without either.

Second repair: sleep collision and four broken channels
-------------------------------------------------------

Driving the repaired RTL (3c739e8) through its ports again found two more
faults. Both mends are in rtm_top's own logic, so the partition of run p12
stands and only the top was laid out again (run t14).

========================= ================================================ ================================================
Fault                     Cause                                            Mend (c785b7e)
========================= ================================================ ================================================
Sleep-request collision   A side that had answered took the partner's      A side that answered and then takes SLEEP_ACK
                          SLEEP_ACK as a requester and armed then. The     arms nothing. It sends SLEEP_DONE, drops fifo_run
                          arm follows that SLEEP_ACK through the whole     and reads its FIFOs empty, as an answering side
                          receive path, about 13 cycles to clock control   does, since the partner sends no data flit from
                          and 2 to 3 more into rx_fwd_clk, while the       its SLEEP_ACK on. Arming at the answer instead
                          partner's SLEEP_DONE, 8 cycles after it took     would bring fault 7 back.
                          this side's SLEEP_ACK, reached the write sides
                          first. The FIFOs then took the partner's flush
                          and overflowed, and the wake ended in training.
Every RX channel broken   The late-engine count started only on the first  A second count starts once the partner's rounds
                          engine's report. With every channel broken no    are seen, a slice bit read from any RX FIFO in
                          engine reports, so no channel ever failed.       this training rising where an earlier slice of
                                                                           it had a 0. After 2048 cycles (two rounds) every
                                                                           engine without a mask fails its channel. Stuck
                                                                           wires and a silent partner never raise it.
========================= ================================================ ================================================

The new steps fail on the RTL before the mend with these lines, and the
patches tb/faults/sleep_collision_arm.patch and tb/faults/rounds_unseen.patch
undo each mend alone with the same result:

- sleep_wake: ``sleep collision 5 (DUT SLEEP_REQ 19 cycles after the partner
  asked): STATUS shows link states 5 2 and no active link after 300 cycles``.
  Of the sweep's seven collisions (the DUT's SLEEP_REQ 14 to 20 cycles after
  the partner asked), those at 19 and 20 fail.
- stuck_after_training: ``every RX channel broken, 9 and 11 wires high, 81
  and 110 low: STATUS 0x00000001 shows channels failed 0x0 2281 cycles after
  training started, expected 0xF (IRQ_STATUS 0x00000000)``.

With the mend the channels fail 2078 to 2193 cycles after training started,
inside the bench's bound of 2272. The detector adds 512 flip-flops on the RX
path clock (a low-seen bit for each slice bit of each channel).

Weak points of this repair:

- At offset 18 the collision overflows the FIFOs on the old RTL but the wake
  still goes active, so the port-level check catches 19 and 20 only. A wake
  by CTRL.wake hid all three.
- Wires 128 to 135 are not in the slice before the lane map is applied, so a
  partner whose rounds reach only those wires of every channel is taken as
  silent.
- In a collision the partner model keeps the older rule: it arms on the
  DUT's SLEEP_ACK and sends SLEEP_DONE 8 cycles later. The mended DUT meets
  such a partner too, but no run has a partner that drains as the mended
  rule says.

Third repair: healthy channels failed by the late count
-------------------------------------------------------

Driving the second repair (c785b7e) through its ports found that its late
count failed every channel of a healthy link. The mend is in rtm_training
alone, so p12's partition stands and the top was laid out again (run t15).

========================= ================================================ ================================================
Fault                     Cause                                            Mend (f8f8936)
========================= ================================================ ================================================
Every channel failed on a The count started at any rising slice bit, so    The count starts at the partner's markers step:
healthy link              the partner's ALIGN, IDLE and data flits         on any RX channel, the eighth frame edge in a
                          started it as its rounds did. A partner waiting  row (the first rising bit after 8 quiet slices,
                          in the ALIGN phase of its wake for up to 4096    16 slices after the previous edge, within 4).
                          cycles, or one that restarted its training       A channel that sees a round less than 896
                          within the count, left the engines without a     cycles after its previous one starts the count
                          report when the count ran out, and every         again, since the partner then restarted or
                          channel without a mask failed, with the          reset its training. Flits never show 8 such
                          interrupt.                                       edges: ALIGN flits change their count in every
                                                                           flit.
========================= ================================================ ================================================

The new steps fail on the RTL before the mend, and
tb/faults/rounds_any_rise.patch, which puts back the rising-bit rule, fails
the same three runs:

- core_reset: ``core reset while the partner waits in its ALIGN phase:
  ahb_irq rose with only the channel failed interrupt enabled, 2329 cycles
  after the partner's ALIGN phase began, though no channel has more than 8
  bad wires``.
- sleep_wake: the same with CTRL.retrain and CTRL.wake written while both
  sides sleep, 2094 cycles after the partner woke.
- stuck_after_training: ``partner retrain 442 cycles into its first round:
  ahb_irq rose ... 1603 cycles after the partner's restart``. A sweep of the
  restart point in steps of 25 cycles failed from 275 to 675 cycles into the
  partner's first round with a retrain, and at every point from 300 to 650
  with a partner core reset. The run keeps 442 (retrain) and 600 (core
  reset).

The count now starts up to a round later, at the eighth marker of the first
whole round that the FIFOs show, so the bench's bound for every RX channel
broken at once rose from 2272 to 3184 cycles (968 + 112 + 16 + 2048 + 32 +
8). In one run of the standalone test the channels failed 2969 and 2665
cycles after training started. The rounds_unseen and unfinished_engine
patches were rebased onto the new logic and still fail stuck_after_training.
Sign-off's faults check on 2680b5c read 13 of 13.

The same commit range made the forced-mask copy a packed array (14dde56).
t14's netlist had merged two channels' copies into one 272-bit word, whose
registers the rtl check could not pair with the RTL's.

Weak points of this repair:

- The count rests on the FIFO's view of the markers, before the lane map.
  A partner whose rounds reach only wires 128 to 135 is still taken as
  silent, as before.
- A channel's first round seen can come late in the markers step when this
  side starts reading its FIFO during it. The next round then reads as a
  restart and the verdict comes one round later. The bench's bound allows
  for one such round.
- The restart test sweeps two restart points, and the link_enable variants
  of a partner in its ALIGN phase are not run.
