Bombazine-RTM verification
==========================

The top-level testbench (``rtm_tb``) runs one rtm_top, instance ``dut``, against
a behavioural model of its mirrored partner. It drives and watches only the
ports of the block. The partner faces the DUT across the stitch wires, a router
model stands at each pair of flit ports, and a fault injector sits on the wires
in both directions. Scoreboards follow every flit from one router to the other.
The bench is written from the Bombazine-RTM specification and the Bombazine-RTM
interface page, and not from the RTL.

Running the bench
-----------------

You normally run the bench through sign-off::

    signoff run signoff/rtm_top.toml --only design,bench

The design entry names the bench with its files in this order, and one run per
plusargs entry (see `Runs`_)::

    "bench": {"top": "rtm_tb",
              "files": ["tb/rtm_tb_pkg.sv", "tb/rtm_tb_wire_faults.sv", "tb/rtm_tb_round_check.sv",
                        "tb/rtm_tb_router.sv", "tb/rtm_tb_scoreboard.sv", "tb/rtm_tb_partner.sv",
                        "tb/rtm_tb_latency.sv", "tb/rtm_tb_wake_check.sv", "tb/rtm_tb_reset_check.sv",
                        "tb/rtm_tb_ahb_master.sv", "tb/rtm_tb.sv"],
              "seconds": 3,
              "plusargs": ["+test=workload", "+test=crc_errors", "+test=sparing",
                           "+test=stuck_after_training", "+test=deskew", "+test=sleep_wake",
                           "+test=wander", "+test=core_reset", "+test=ahb_reset",
                           "+test=backpressure", "+test=partner_reset", "+test=fifo_range"]}

To repeat one run by hand, build with Verilator from the project's root, with
the RTL files first (rtl/common/rtm_pkg.sv, then rtl/common, rtl/models,
rtl/channel and rtl/top). The ASAP7 cells that the RTL instantiates (clock gates,
inverters and the clock mux gates) then need simple behavioural models, which
sign-off writes by itself from the Liberty files::

    verilator --binary --timing -j 2 --timescale 1ns/1ps --top-module rtm_tb \
        --Mdir /tmp/rtm_tb -o bench KIT_CELL_MODELS RTL_FILES BENCH_FILES
    /tmp/rtm_tb/bench +test=sleep_wake +period_ns=0.9412

A run prints its progress, ``FIGURE`` lines and, as its last line, ``BENCH
PASS``. The first failed check prints ``ERROR`` with the time and the reason,
then ``BENCH FAIL``, and ends the run. A watchdog ends a run that is still
going after 60 us of simulated time. With three runs at a time most runs take
1 to 2 s, and stuck_after_training, sparing, ahb_reset, sleep_wake, core_reset and
partner_reset 2 to 4.5 s. All twelve take about 28 s of run time together. Keep
all runs together under 40 s, since sign-off repeats them for every mutant.

Sign-off allows twelve runs, so the steps for later faults end older runs, after
their own checks and before the run's verdict. You can run each set of steps
alone, from reset, with the plusargs below. These runs are not in the design
entry.

========================== ==================== ==============================================
Plusarg                    End of run           Steps
========================== ==================== ==============================================
+test=core_reset_settings  core_reset           Settings handshake across core resets
+test=reset_wires          core_reset           TX wires after two retrains and a core reset
+test=ahb_reset_status     ahb_reset            Status handshake across AHB resets
+test=wake_order           sleep_wake           Data flits and STATUS through six wakes
+test=wake_aligned_flag    sleep_wake           Aligned flag through three wakes
+test=sleep_given_up       sleep_wake           Requests given up after the DUT's answer
+test=sleep_collision      sleep_wake           Both sides ask, swept over nine offsets
+test=sleep_retrain        sleep_wake           Retrain written while both sides sleep
+test=failed_channel       stuck_after_training RX engines that never reach their mask step
+test=all_channels_failed  stuck_after_training Every RX channel broken at once, with the
                                                partner's rounds on all, none or one
+test=partner_restart      partner_reset        Partner restarts in its PRBS step
+test=clock_stall          fifo_range           Forwarded clock stopped through a retrain
+test=align_wait_reset     core_reset           Core reset, partner waiting in its ALIGN phase
+test=align_wait_retrain   sleep_wake           Retrain in sleep, partner waiting in ALIGN
+test=restart_sweep        stuck_after_training Partner restarts at two points of a round
========================== ==================== ==============================================

Testbench
---------

========================== =================== ==================================================
File                       Module              Contents
========================== =================== ==================================================
tb/rtm_tb_pkg.sv           rtm_tb_pkg          Flit and payload builders, PRBS-31, lane map
                                               shift, register map, failure reporting
tb/rtm_tb.sv               rtm_tb              Clocks, resets, wiring, the runs
tb/rtm_tb_partner.sv       rtm_tb_partner      The turned copy, with training rounds, lane map
                                               exchange, ALIGN phase, go-back-N link, sleep
                                               and wake, fresh renumbering
tb/rtm_tb_wire_faults.sv   rtm_tb_wire_faults  Stuck, inverted, delayed and echo wires, single
                                               bit flips, expected masks and PRBS error counts,
                                               one instance per direction
tb/rtm_tb_router.sv        rtm_tb_router       Router at a pair of flit ports, with credit
                                               rules and back-pressure
tb/rtm_tb_scoreboard.sv    rtm_tb_scoreboard   Order and content of flits in one direction
tb/rtm_tb_round_check.sv   rtm_tb_round_check  The DUT's training rounds, cycle by cycle, and
                                               the TX wires from a reset to the first marker
tb/rtm_tb_latency.sv       rtm_tb_latency      TX and RX latency, decoder of the DUT's TX wires
tb/rtm_tb_wake_check.sv    rtm_tb_wake_check   Restart order of the forwarded clocks
tb/rtm_tb_reset_check.sv   rtm_tb_reset_check  Output values after each reset
tb/rtm_tb_ahb_master.sv    rtm_tb_ahb_master   AHB-Lite master and ahb_hresetn
========================== =================== ==================================================

Clocks and resets
~~~~~~~~~~~~~~~~~

Every run applies each clock at its period. The core period comes from
``+period_ns`` and is rounded to whole picoseconds, and the partner's clock has
exactly the same period, so the two never drift apart.

=============== ================ ================================================================
Signal          Period           Source
=============== ================ ================================================================
core_clk        0.941 ns         bench
rx_fwd_clk[3:0] 0.941 ns         partner, each channel with its own phase (120, 330, 560 and
                                 790 ps after the partner's edge), in the wander run with a
                                 slow wander of up to 420 ps
fabric_clk      2.0 ns           bench
scan_clk        10 ns            bench, toggled in every run with scan_mode and scan_en at 0
core_rst_n      low at start     released on a core_clk edge and asserted between edges
ahb_hresetn     low at start     released on a fabric_clk edge and asserted between edges
=============== ================ ================================================================

Partner model
~~~~~~~~~~~~~

The partner implements the protocol of the specification from the other side.
Its TX channel c faces the DUT's RX channel 3 - c, and it captures the DUT's TX
channel c on the DUT's tx_fwd_clk[c] as its own RX channel 3 - c. It sends exact
training rounds, decodes the DUT's lane map frames, applies them to its own TX
shift, runs the ALIGN phase, the go-back-N sender and receiver with the ack
alternation, the window of 64 and the rewind rule, and both roles of the sleep
handshake. Its forwarded clocks stop while it sleeps, and start again one
channel per cycle when it wakes.

The partner renumbers by the rule of the Bombazine-RTM specification, section
Link-up and the fresh flag. On every good ALIGN flit with the DUT's fresh flag
it sets E to the DUT's O and D to E - 1 minus its buffered flits. It sends the
renumbered flag once its RX buffer is empty, and goes active only then. While it
is fresh itself, it goes active only after the DUT's renumbered flag. It
delivers to its router whenever the router holds a credit, in the ALIGN phase
too, so that the old flits can leave. It takes acknowledgments only in the
active state and never from ALIGN flits.

A run can also make the partner misbehave in these ways:

* skip edges of one forwarded clock, or give it extra edges, as a phase step of
  whole cycles would, or stop it for hundreds of cycles;
* retrain, or take a core reset, at a chosen cycle of its PRBS step;
* leave the aligned flag out of its ALIGN flits;
* ask for sleep as soon as the DUT's SLEEP_REQ arrives, so that both sides ask
  at once;
* ask for sleep in a cycle that the run chooses, once it is quiescent;
* take no notice of the DUT's SLEEP_ACK;
* damage one wire of a chosen control flit, such as the fourth SLEEP_ACK of an
  idle entry;
* damage every ALIGN flit that it sends in one ALIGN phase, past the marker and
  count, so that the DUT aligns on them but takes no fields;
* take every ALIGN flit of the DUT in one ALIGN phase as damaged.

The last two end with the partner's ALIGN time-out.

Where the partner needs the result of its own RX training, it takes the bench's
knowledge of the wires. Its bad-wire mask is the set of wires that the injector
expects training to find bad (see `Wire faults`_), and its deskew taps cancel the
injected delays.
It takes both at the start of each of its trainings, as a real partner would
find them, and reports its RX training done only after the round checker has
seen a whole, correct PRBS step from the facing DUT channel. A lane map frame is
accepted only when it has 16 zeros before its 12 ones and 16 zeros after it, so
that the start step and PRBS never start a frame.

Router model
~~~~~~~~~~~~

Each router follows the rules of the interface page, section Reset and section
Router interface. It holds no flit_in credit after reset and fails the run
unless flit_in_credit pulses in every cycle from 4 to 131 and never before.
It presents flits from cycle 5 on, only with a credit. It owns 16 flit_out
credits, returns them from cycle 3 on, and gives back one credit per flit after a
random delay of 1 to 8 cycles. It can stall at random or hold every credit for
thousands of cycles. A flit at flit_out without a credit fails the run.

Wire faults
~~~~~~~~~~~

The injector sits between the sender's launch and the receiver's capture. A delay
counts in whole cycles of the capturing forwarded clock. An echo wire carries an
extra one in cycle 8 of every frame of the markers step, as crosstalk from a
neighbour would. A burst drives every wire of a channel to 1 in one cycle of each
training round. The partner tells the injector where its round is, so echoes and
bursts never touch the PRBS or the flits. A run can pick the wires that it breaks at
random among the intact wires of a channel, from a seed of its own, so that every
run breaks the same wires.

The bench keeps the partition's deskew depth as one constant, ``DESKEW_DEPTH`` in
tb/rtm_tb_pkg.sv, set to 2. From the depth and the faults the injector derives the
wires that training must mark bad, as the RX training steps of the specification
imply. The lock delay L is the smallest delay that at least 9 wires share, counting
only wires that are neither stuck nor inverted. Then these wires are bad:

* every stuck or inverted wire;
* a wire delayed by less than L, or by more than L + DESKEW_DEPTH - 1;
* an echo wire delayed by more than L, because its echo is its first edge in the
  lock frame and sets the offset of an undelayed wire.

The same derivation gives the PRBS error count that COUNT_DATA must show, saturated
at 255, where the bench can predict it:

==================== ==============================================================
Wire                 Errors over the 512 words of the PRBS step
==================== ==============================================================
stuck                words in which the wire's PRBS bit differs from the level
inverted, delayed    words in which the wire's bit equals its bit in the next word,
by L                 the gap word counting as 0 (the wire first rises one cycle after
                     its marker, so it is read one cycle late)
good                 0
other bad wires      not predicted, and not read
==================== ==============================================================

Payloads
~~~~~~~~

Each payload carries its index and direction in bits [111:64] and a fill that
follows from the index, so the scoreboard regenerates and compares all 480
bits. One flit in eight copies a control marker (SLEEP_DONE, ALIGN or IDLE) into
the low 32 bits of all four slices, and two in sixteen are all zeros or all
ones. A run can give chosen flits of the partner's router the SLEEP_DONE marker
as well (``sleep_done_payload`` in tb/rtm_tb_pkg.sv).

Checks
------

=========================== ========================================================================
Check                       Rule
=========================== ========================================================================
Scoreboard                  Every flit delivered at either end arrives once, in order and intact.
                            After the sender's core reset, the flits still in its queue may be
                            missing, and delivery must go on with the first flit presented after
                            the reset. After the receiver's core reset, flits may be delivered again,
                            from no earlier than the sender's oldest undelivered flit.
Drain                       At the end of each step every flit presented has been delivered.
Training rounds             Each of the DUT's rounds matches the specification cycle by cycle:
                            markers, start, the exact PRBS-31 (wire w in cycle n carries bit
                            136n + w), gap and a broadcast lane map frame. A round may only be cut
                            by a channel reset, by a core reset, or after a frame with valid and
                            have_yours was sent. A channel reset that falls where the round is low
                            anyway shows as a marker after 8 or more low cycles, and that marker
                            must be the first of a new round, whose start step ends 272 cycles
                            later.
Lane maps                   MASK_DATA and the frame that the partner decodes equal the bad wires of
                            `Wire faults`_ plus the forced mask. After a training that fails
                            channels, MASK_DATA and the frames that the DUT sends are compared.
Error counts                COUNT_DATA of a wire equals the count of `Wire faults`_ exactly. It is
                            read for every bad wire that the bench predicts, and after a retrain
                            also for the wires that were bad in the training before.
TX latency                  A flit presented in cycle k is on stitch_tx by cycle k + 6.
RX latency                  A flit captured in cycle k is at flit_out by cycle k + 16.
Wake order                  The DUT's tx_fwd_clk restarts one channel per cycle in channel order,
                            channel 3 at most 8 cycles after the flit that woke the block.
                            WAKE_LOG is valid and reads 0 for the TX flit path, c + 1 for channel
                            c and 5 for the RX flit path.
Idle entry                  The DUT sends SLEEP_DONE once per idle entry, followed by 16 IDLE flits
                            on every channel before any forwarded clock stops, and no data flit
                            from its SLEEP_ACK or SLEEP_DONE until its clocks stop.
Withdrawn request           When the partner gives up its request after the DUT's SLEEP_ACK, the
                            DUT delivers the partner's flits and stays on the link. It sends no
                            SLEEP_DONE and no flit with a bad CRC, and stops no forwarded clock,
                            until the partner has sent its own SLEEP_DONE.
Wake flits                  From a wake until its first ALIGN flit the DUT sends IDLE flits only.
                            Its first data flit after the wake carries the number the partner
                            expects.
Wake status                 STATUS read back to back during a wake never goes back in the order
                            asleep, wake, ALIGN, active (5, 6, 2, 3). A read may miss a state.
Aligned flag                In the ALIGN phase of a wake no ALIGN flit of the DUT carries the
                            aligned flag within 12 cycles of the restart of tx_fwd_clk[3], and
                            once the flag is set it stays set until the phase ends. Channel 3's
                            FIFO writes only from that restart, the aligner needs 9 ALIGN slices
                            from it, and the flag then passes the flit register, T5 and T6.
Window                      The partner's RX buffer never holds more than 64 flits. Nor does the
                            DUT's by its own reports: a receive report E - 1 and the delivery
                            report D in the next flit differ by at most 64 modulo 128, where 127
                            stands for -1 (one delivery between the two).
Renumbering                 From the first ALIGN phase after its core reset until it goes active,
                            the DUT's ALIGN flits carry the fresh flag, and it goes active only
                            after the partner has sent its renumbered flag. Towards a fresh partner
                            the DUT goes active only after its own renumbered flag has arrived,
                            unless a damaged flit of that ALIGN phase could have carried it. Two
                            good flits other than ALIGN in a row count as going active.
Old flits                   No flit of the partner's old numbering leaves the DUT after its
                            renumbered flag has reached the partner. The DUT is not active 400
                            cycles into an ALIGN phase in which a stalled router keeps old flits
                            in either RX buffer.
ALIGN                       The DUT's ALIGN counts rise by one per flit.
Reset values                No control output is unknown after reset. flit_in_credit and
                            flit_out_valid are low in cycles 0 to 3, ahb_hreadyout is high during
                            the AHB reset, ahb_hresp is OKAY and ahb_irq is low after the AHB reset.
Counters                    CRC_ERRORS, REWINDS and the partner's own counts match the faults that
                            the run injected.
Time limits                 The DUT ends an ALIGN phase without the partner's aligned flag after
                            4096 ALIGN flits (within 6) and an idle entry without progress after
                            1024 SLEEP_ACK flits (within 16). A training follows within 8 cycles.
FIFO range                  A FIFO overflow or underflow retrains the link once and raises the FIFO
                            error interrupt. STATUS shows no FIFO error after the new training.
Settings replay             A settings write during a core reset takes no wait state when no message
                            is in flight. After a core reset, training starts within the time of one
                            settings replay, and the replayed CTRL and MAP_DATA act.
Status after an AHB reset   STATUS reads zero until the second snapshot after an AHB reset, so at
                            the first two fabric edges. CRC_ERRORS then counts every damaged flit
                            once, and every event reaches IRQ_STATUS.
Reset wires                 In every run the TX wires stay low from a core reset until the first
                            marker. In core_reset the same holds from a channel reset that the run
                            announces. A run announces one only while the DUT sends control flits
                            or PRBS, so the first word with every wire low marks the reset.
Link-up time                After a stopped forwarded clock or a partner restart, the link is up
                            within the bounds of `Assumptions`_, and a channel whose RX engine
                            cannot finish shows as failed within its bound there.
Every channel failed        When no RX engine reaches its mask step and at least 9 of wires 0 to
                            127 of any RX channel carry the partner's rounds, STATUS shows all four
                            channels failed within the bound of `Assumptions`_, also when only one
                            channel carries them. IRQ_STATUS shows the channel failed interrupt
                            24 fabric cycles later, since the event can follow the failed bits by
                            one snapshot. With every RX wire low no channel fails in that time.
Sleep collision             When both sides ask for sleep, every forwarded clock stops in both
                            directions, and the wake that follows passes the ALIGN phase to
                            active without a training of either side.
Healthy channels            When the partner waits in its ALIGN phase or restarts its training
                            while the DUT trains, STATUS shows no failed channel and IRQ_STATUS
                            no channel failed interrupt until the link is up, and ahb_irq stays
                            low with only that interrupt enabled.
=========================== ========================================================================

The latency checks use only flits for which the interface page, section
Latency, sets the limit. A probe flit counts only when the link is up and
awake, the router holds credits, the earlier flit has gone and, on the TX side,
fewer than 32 flits are unacknowledged. The RX capture cycle is the first core
edge at or after the rx_fwd_clk edge that captures the last of the four slices.

Each check of the renumbering was seen to fail once. The bench was built by
hand with copies of rtm_training.sv from which one part of the rule was taken
out, and with the training unit of commit 4cbb947, which has the earlier rule,
and core_reset, partner_reset and workload were run on each. A run not named
below passed.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Training unit
     - First failure
   * - The fresh side does not wait for the renumbered flag
     - core_reset: the fresh DUT went active before the partner's renumbered
       flag, in the first reset with the partner's old flits held
   * - Neither the flag nor the link-up waits for the old flits
     - partner_reset: the DUT reports E - 1 = 34 and then D = 96, so its RX
       buffer held 66 flits
   * - The flag does not wait for the old flits, the link-up does
     - partner_reset: the DUT delivered a flit of the partner's old numbering
       after sending its renumbered flag
   * - The link-up does not wait for the old flits, the flag does
     - partner_reset: the DUT went active towards a fresh partner without its
       renumbered flag
   * - The fresh flag is also cleared when a training starts
     - core_reset, partner_reset and workload in their first ALIGN phase: the
       DUT's ALIGN flits carry no fresh flag, though it has not gone active
       since its reset
   * - The earlier rule (no renumbered flag)
     - core_reset, partner_reset and workload at their first link-up: the DUT
       went active towards a fresh partner without its renumbered flag

A copy of the bench that offers the partner's first flit after its reset in
cycle 6 fails partner_reset on the router's first flit.

Runs
----

Each run starts from reset, trains the link, and ends with a drain, except
stuck_after_training, which ends in training with every RX channel failed. Sleep is
disabled on both sides except in sleep_wake, the sleep steps of fifo_range, the
retrains from sleep that end wander and the last step of core_reset. The figure
of every run is ``cycles``, the core cycles it simulated with seed 1.

==================== ================================================================== ============ ======================
Run                  What it checks                                                     Review items Figure
==================== ================================================================== ============ ======================
workload             100 probe flits each way for latency, then 4000 cycles of full     none         payload_gbps (about
                     traffic both ways, then random back-pressure. No rewind, retrain,               510), cycles (about
                     CRC error or FIFO error on a clean link.                                        11700)
crc_errors           A burst in the trailer of every lane map frame on RX channel 0     R2           cycles (about 12900)
                     keeps the link in training until it stops. Then 24 single bit
                     flips on random wires in both directions. A damaged IDLE into the
                     DUT while the DUT's router stalls the partner's window, and into
                     the partner while the partner's router stalls the DUT's.
                     CRC_ERRORS equals the flips into the DUT, no retrain, no deadlock.
sparing              Up to 8 stuck or inverted wires on every channel in both           R11          cycles (about 34800)
                     directions. Masks, error counts and traffic. A retrain with other
                     bad wires and every even RX wire late. Two bad wires per channel
                     are late with an echo, and an undelayed echo wire stays good.
                     Masks, error counts (the wires of the first training now read 0)
                     and traffic. A ninth wire on RX channel 0 must show STATUS channel
                     failed and raise ahb_irq. Then two core resets, each followed by a
                     training with every even, then every odd, wire of every RX channel
                     stuck. Every channel fails. MASK_DATA, the lane map frames and the
                     count of each stuck wire of RX channel 0 are checked. Last, a core
                     reset and a training with eight wires of every RX channel stuck
                     for more than 255 checked bits and 128 wires of RX channel 1
                     forced by MAP_DATA: only RX channel 1 fails, COUNT_DATA reads 255
                     on every stuck wire and 0 on good forced wires.
stuck_after_training A wire sticks in mid-traffic on an RX channel, then on a TX        R11          cycles (about 51000)
                     channel, each at the level that it carries in IDLE flits. Only
                     data flits are damaged, so neither side sees 32 bad flits in a row
                     while the sender's window is closed. The sender rewinds exactly
                     four times, the link retrains, the wire is spared and traffic
                     resumes without loss. Then two retrains of both sides, in which
                     the partner restarts its training 442 cycles into its first round
                     by a retrain, and 600 cycles in by a core reset. STATUS must show
                     no failed channel, and IRQ_STATUS and ahb_irq no channel failed
                     interrupt, until the link is up within the restart bound. Then
                     the wire faults are cleared, and two
                     core resets are each followed by a training with one RX channel
                     whose engine never reaches its mask step. First eight wires of RX
                     channel 2 are stuck at 1 and one is inverted, so the search never
                     sees 8 quiet cycles, then 68 wires of RX channel 1 are stuck at 0,
                     so the start step never sees a majority of ones. Each time STATUS
                     must show that channel alone failed with the link in training,
                     and IRQ_STATUS and ahb_irq the channel failed interrupt.
                     Then three more core resets, with every RX channel broken at
                     random wires from a fixed seed: 9 and 11 wires high on
                     channels 0 and 3 with 81 and 110 wires low on 1 and 2, then
                     9 to 11 wires high on each. STATUS must show all four channels
                     failed, and IRQ_STATUS the interrupt, within their bound. Then,
                     with every RX wire low, as from a partner that sends nothing,
                     no channel may fail in that time. Last, four core resets in
                     which the partner's rounds reach one RX channel each, 0 to 3
                     in turn: 9 to 11 of its wires are stuck high and every wire
                     of the other three is stuck low. Rounds seen on that channel
                     alone must fail all four within the same bound.
deskew               Every RX wire delayed by DESKEW_DEPTH - 1 cycles except 8          none         cycles (about 11500)
                     neighbours (7 on channels 1 and 3, which have a stuck wire), so
                     that the search sees exactly 8 edges a cycle before the rest.
                     Those wires are bad and no late wire is. Every fifth TX wire
                     delayed. Then a retrain with only 9 RX wires undelayed, which the
                     search must take, and a late echo on wire 83, which must be bad.
sleep_wake           Sleep from the DUT, then 100 back-to-back flits at flit_in while   R1, R3, R4   cycles (about 51500)
                     asleep. flit_out credits returned while the DUT sleeps, and used
                     after the wake. Sleep from the partner and a wake started by the
                     partner. Four more sleeps with wakes by CTRL.wake, partner,
                     flit_in and partner router, with traffic right after each wake.
                     Two sleeps after which the partner restarts at once. No retrain
                     and no FIFO flag. Then a request given up after the DUT agreed,
                     with a SLEEP_DONE look-alike that the DUT must not act on. The
                     partner does not ask again, so the DUT's 1024-cycle limit without
                     progress retrains the link. Both sides ask at once, and the DUT
                     answers. The DUT asks a partner with sleep disabled for 1224
                     cycles without a retrain. A flit from its router ends the request,
                     and a bad CRC during the next one retrains the link. A partner
                     that ignores SLEEP_ACK, and a bad CRC while the DUT arms, each
                     retrain the link once. A flit and a CTRL.wake write that arrive
                     after the DUT has armed are held, and the DUT gates and then
                     wakes by itself. Then, with sleep enabled on both sides, six
                     sleeps without traffic, each ended by CTRL.wake or by a flit at
                     flit_in. STATUS is read back to back through each wake, and the
                     DUT's TX wires are watched until its first ALIGN flit. Three
                     sleeps ended by the partner's router, by CTRL.wake and by the
                     partner, with the aligned flag of every ALIGN flit of the DUT
                     checked until the link is active. Two requests given up: with
                     IDLE_CYCLES at 3000 on the DUT the partner asks, and as the
                     DUT's SLEEP_ACK leaves, the partner's router presents four
                     flits, the last two with the SLEEP_DONE marker in every slice.
                     The partner gives up and sends them, and asks again 300
                     quiescent cycles later, then in the second round at once. The
                     DUT must wait, deliver the flits and take the second request.
                     None of these steps may retrain or raise a FIFO flag. Then
                     nine sleeps that the partner asks for first, each one cycle
                     earlier against the DUT's request, timed from the wake before,
                     so that the DUT's SLEEP_REQ leaves 14 to 22 cycles after the
                     partner started to ask. Both sides ask in the first seven, and
                     the DUT answers first in the last two. Every forwarded clock
                     must stop, and a flit at the partner's router wakes the link,
                     which must reach active without a training. Last, both
                     sides sleep, and within 64 cycles of the partner's sleep a
                     MAP_DATA write wakes the DUT and a CTRL.retrain follows, so the
                     channel reset falls while the partner's clocks are stopped. The
                     partner wakes on the DUT's activity and waits out its ALIGN
                     time-out. The link must be up within that time-out and the
                     training bound, with the forced wire in MASK_DATA and in the
                     lane map frames. Then both sides sleep again, CTRL.retrain and
                     then CTRL.wake are written, and the partner wakes on the DUT's
                     activity into the ALIGN phase of its wake. The DUT trains while
                     the partner waits out its ALIGN time-out. No channel may fail,
                     and no channel failed interrupt may rise, before the link is up.
wander               The partner's forwarded clocks wander by up to 420 ps, each        R5, R13      cycles (about 41900)
                     channel at its own rate. 300 probe flits into the DUT with the RX
                     latency checked, full traffic out, then full traffic both ways. No
                     retrain or FIFO error. Last, eight times, traffic for a different
                     time, a sleep of both sides and one CTRL write with retrain and
                     wake, so that the channel reset ends while the partner's clocks
                     are stopped, and once the partner has woken and retrained at once
                     the link must be up within the training bound with one retrain in
                     REWINDS and one training of the partner, no FIFO error and no flit
                     lost.
core_reset           Core reset alone in mid-traffic, with the partner's router stalled R9           cycles (about 51300)
                     so that the partner holds 64 of the DUT's flits. First flit_out
                     credit in cycle 3, first flit in cycle 5, ID readable, a second
                     settings write held during the reset. The partner renumbers on the
                     DUT's fresh flag with the old flits buffered, and its router stays
                     stalled 400 cycles into the ALIGN phase, in which the fresh DUT
                     must wait for the partner's renumbered flag (link_old_buffer).
                     Registers kept, settings and forced mask replayed, fresh flag and
                     O = 0 in the DUT's ALIGN fields, no sleep with sleep_enable clear.
                     Then a second core reset in mid-traffic, in which the partner
                     takes every ALIGN flit of the DUT's first phase as damaged
                     (link_fresh_flag). The DUT must not go active, the partner times
                     out, both sides train again, and the DUT is still fresh in the
                     next ALIGN phase, where the partner renumbers. Then the settings
                     handshake, with sleep disabled, IDLE_CYCLES 16 and a forced wire
                     on RX channel 2: three core resets of 300 cycles, each with an
                     IDLE_CYCLES write ten fabric cycles after the first edge that
                     samples the reset, which must take no wait state, and 24 core
                     resets of two cycles at random gaps, each with an IDLE_CYCLES
                     write started at the edge that samples the release. Training
                     must start 140 to 320 cycles after each release, the time of one
                     settings replay. After the link-up, no SLEEP_REQ for 300 idle
                     cycles, and the forced wire in MASK_DATA and the lane map. Then
                     the TX wires must stay low to the first marker after a retrain
                     from the active state, a retrain in the DUT's PRBS step and a
                     core reset. The run also counts the power-up reset. Last, with
                     sleep enabled, both sides sleep, the partner wakes by itself
                     into the ALIGN phase of its wake, and the DUT's core reset falls
                     16 to 24 cycles later. The DUT trains after its settings replay
                     while the partner waits out its ALIGN time-out. No channel may
                     fail, and no channel failed interrupt may rise, before the link
                     is up.
ahb_reset            Register map, with a distinct value in every MAP_DATA word of one  R10, R12     cycles (about 26100)
                     channel, and words 5 to 7 and wire 200 of COUNT_INDEX, which
                     hold nothing. AHB reset alone with the link running, a write in
                     the first cycle after it and a write during it. The core keeps
                     its settings. An AHB reset right after a MAP_DATA write, then a
                     retrain that must use the forced wire. Link interrupts and their
                     clearing. CTRL.link_enable cleared under traffic takes the link
                     down, and set again it trains, with a retrain written during the
                     training. No flit is lost. Then the status handshake: 60 AHB
                     resets of one fabric cycle at random points of the handshake,
                     with STATUS read at the first two fabric edges after each, which
                     must read zero. Ten AHB resets of one or two cycles, each followed
                     by two damaged IDLE flits from the partner, after which
                     CRC_ERRORS reads 0, 1 and 2. Two retrains, each of which raises
                     the link down and link up interrupts.
backpressure         Each router withholds flit_out credits for 4000 cycles with full   R2           cycles (about 13300)
                     traffic. No rewind, no retrain, link active throughout.
partner_reset        The first training ends in an ALIGN phase without the partner's    R9           cycles (about 38700)
                     aligned flag, which the DUT must give up after 4096 cycles. Then
                     both routers stall, the partner's until the DUT's window holds
                     sequence number 127, and the partner alone resets while a burst of
                     its flits arrives, so that the DUT holds about 30 of them. The
                     partner's router presents a flit in cycle 5 after the reset. The
                     partner's ALIGN flits carry the reset value 127 as delivery
                     report, which the DUT must ignore. The DUT's router stays stalled
                     400 cycles into the ALIGN phase, and the DUT may send its
                     renumbered flag and go active only after it has delivered the old
                     flits (link_old_buffer). The DUT retrains once and keeps its
                     sequence state. Then a second partner reset in mid-traffic, with
                     every ALIGN flit of the partner's first phase damaged
                     (link_fresh_flag). The DUT aligns but takes no fields and leaves
                     the phase after 32 bad flits in a row, the partner times out, and
                     in the next phase the DUT renumbers on the partner's fresh flag.
                     Two retrains. No stale, lost or duplicated flit. Then, after a
                     retrain of both sides, the partner retrains 200 cycles into its
                     PRBS step, and after another, it takes a core reset 20 cycles
                     into that step. Each time the link must be up within the restart
                     bound. Then traffic, with no flit lost.
fifo_range           Under traffic, the forwarded clock of RX channel 2 skips eight     none         cycles (about 17700)
                     edges, and later the one of RX channel 1 gives eight extra edges.
                     Then a sleep, a wake and eight skipped edges on RX channel 3.
                     Each FIFO error retrains the link once and raises the FIFO error
                     interrupt. No flit is lost. Last, under traffic, the forwarded
                     clock of RX channel 3 stops for 200 cycles, so that the FIFO
                     error, the retrain and its channel reset all fall while it is
                     stopped. Once it runs, the link must be up within the training
                     bound, with no FIFO error in STATUS and no flit lost.
==================== ================================================================== ============ ======================

The replay bounds of core_reset follow from the handshake: each settings
message waits for the acknowledge of the one before, at least three fabric
cycles and at most three core and three fabric cycles later, and a replay
carries 22 settings.

Fault patches
~~~~~~~~~~~~~

Each later step was written for one fault of the RTL, and it must still fail on
that fault where it now runs. tb/faults holds one patch per fault, which undoes
that fault's fix in rtl/ and nothing else. Apply it with ``patch -p1`` to a
scratch copy of the tree, never to your working tree, then build and run the
copy as in `Running the bench`_. Without a patch all twelve runs pass. With
each patch, the runs below fail with the line shown, and every other run
passes except where the table says so.

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Patch
     - Fault
     - Failing run and its ERROR line
   * - receive_reset_clock_stopped.patch
     - 1, a channel reset while the forwarded clock is stopped
     - fifo_range: ``after the stall of rx_fwd_clk[3]: link not active after 5096 cycles (STATUS 0x00000801 with CTRL 0x00000001, partner link state 2)``

       sleep_wake: ``retrain from sleep: link not active after 9192 cycles (STATUS 0x00000001 with CTRL 0x00000001, partner link state 2)``
   * - partner_restart_in_prbs.patch
     - 2, a partner restart during the PRBS check
     - partner_reset: ``partner retrain: link not active after 6064 cycles (STATUS 0x000000f1 with CTRL 0x00000001, partner link state 2)``
   * - handshakes_across_resets.patch
     - 3 and 4, settings and status handshakes across resets
     - core_reset: ``core reset 1: the IDLE_CYCLES write 10 fabric cycles into the reset took 135 wait states, expected none with no settings message in flight``

       ahb_reset: ``short AHB reset 5: STATUS reads 0x00000000 at fabric edge 0 and 0x00000003 at edge 1, expected zero until the second snapshot after the reset``

       fifo_range fails as well, in its clock stall step, with the link not active after 5096 cycles.
   * - wake_order.patch
     - 5, wake ordering
     - sleep_wake: ``wake 1 on a flit: the DUT sent data flit 3586 with sequence number 2 before its first ALIGN flit of the wake (partner sleep state 6, expecting number 2)``
   * - wake_aligned_flag.patch
     - 6, the wake's aligned flag
     - sleep_wake: ``wake by the partner's router: ALIGN flit 1 of the wake carries the aligned flag 8 cycles after tx_fwd_clk[3] restarted, before the DUT can have aligned``
   * - sleep_done_look_alike.patch
     - 7, a withdrawn sleep request with SLEEP_DONE look-alike data
     - sleep_wake, in its own look-alike step, with the same check: ``look-alike after the DUT agreed: the DUT sent a flit with a bad CRC 20 cycles after the partner gave up its request, so it left the link``

       That step ends the run before the given-up requests, which fail alone (``+test=sleep_given_up``) with ``request given up, asked again later: the DUT sent SLEEP_DONE 23 cycles after the partner gave up its request, before the partner sent its own``
   * - unfinished_engine.patch
     - 8, an RX engine that never reaches its mask step
     - stuck_after_training: ``nine wires high: RX channel 2 not marked failed after 4952 cycles (STATUS 0x00000001, IRQ_STATUS 0x00000000)``
   * - sleep_collision_arm.patch
     - Second repair, a side that answered and then takes SLEEP_ACK arms as a requester
     - sleep_wake: ``sleep collision 5 (DUT SLEEP_REQ 19 cycles after the partner asked): STATUS shows link states 5 2 and no active link after 300 cycles``
   * - rounds_unseen.patch
     - Second repair, every RX channel broken at once
     - stuck_after_training: ``every RX channel broken, 9 and 11 wires high, 81 and 110 low: STATUS 0x00000001 shows channels failed 0x0 3199 cycles after training started, expected 0xF (IRQ_STATUS 0x00000000)``
   * - rounds_any_rise.patch
     - Third repair, healthy channels failed while the partner waits in its ALIGN phase or restarts its training
     - core_reset: ``core reset while the partner waits in its ALIGN phase: ahb_irq rose with only the channel failed interrupt enabled, 2329 cycles after the partner's ALIGN phase began, though no channel has more than 8 bad wires``

       sleep_wake: ``retrain written in sleep while the partner waits in its ALIGN phase: ahb_irq rose with only the channel failed interrupt enabled, 2094 cycles after the partner woke, though no channel has more than 8 bad wires``

       stuck_after_training: ``partner retrain 442 cycles into its first round: ahb_irq rose with only the channel failed interrupt enabled, 1603 cycles after the partner's restart, though no channel has more than 8 bad wires``
   * - reset_wires.patch
     - 9, TX wires after a partition reset
     - Every run, core_reset among them, at the power-up reset: ``reset wires: DUT TX channel 0 has 9 wires high (low word 0x0001a5c3) before the first marker``

Fault 10, a synchronizer fed from logic, cannot show in a run, so
``make check-sync-sources`` covers it (see `Synchronizer sources`_).

Bad wires below each wire
~~~~~~~~~~~~~~~~~~~~~~~~~

The TX shift and the RX unshift choose each wire's bit by the number of bad wires
below it. Several runs therefore stick the lowest wires of every channel, so that
over all runs each wire sees every count from 0 to 8:

==================== ================= ==============================================
Run                  Training          Lowest wires stuck
==================== ================= ==============================================
stuck_after_training first             1, TX and RX
backpressure         first             2, TX and RX
wander               first             3, TX and RX
partner_reset        first             4, TX and RX
sparing              first             5 of the lowest 6 on TX channel 0
sparing              second            6, TX
deskew               first             7, TX
deskew               second            8, TX
==================== ================= ==============================================

Review items
~~~~~~~~~~~~

===== ===================================== ==================================================
Item  Covering runs                         Notes
===== ===================================== ==================================================
R1    sleep_wake                            back-to-back flits from sleep, and flit_out
                                            credits returned while the DUT sleeps
R2    crc_errors, backpressure              damaged IDLE under a stalled router, both ways
R3    sleep_wake                            six sleeps, no FIFO flag, no retrain
R4    sleep_wake                            partner-started wakes at the held numbers
R5    wander                                RX latency under phase wander
R6    none                                  timing item, signed off by static timing
R7    none                                  floorplan item
R8    none                                  floorplan item
R9    core_reset, partner_reset             router end reset with the block
R10   ahb_reset                             write in the first cycle after the reset
R11   stuck_after_training, sparing         stuck wire spared; ninth wire fails the channel
R12   ahb_reset                             AHB reset during a MAP_DATA handshake
R13   wander                                wander without frequency offset
===== ===================================== ==================================================

Cases to be tested
~~~~~~~~~~~~~~~~~~

==================================================================== =========================
Case                                                                 Runs
==================================================================== =========================
Long router back-pressure does not make a healthy link retrain       backpressure
Both sides resume with consistent numbers after one side's reset     core_reset, partner_reset
A gated side wakes when the partner restarts soon after sleeping     sleep_wake (early restart)
Payload that looks like SLEEP_DONE does not stop a channel's FIFO    workload, sleep_wake
An answered side waits when the requester gives up and sends data    sleep_wake
Data flits wait for the ALIGN phase after a wake                     sleep_wake
STATUS shows wake, ALIGN and active in order after a wake            sleep_wake
The aligned flag of a wake's ALIGN flits is clear until aligned      sleep_wake
Channels start on the same ALIGN flit after a wake                   sleep_wake (traffic right
                                                                     after each wake)
A lane map frame with a damaged trailer is not taken                 crc_errors
A fresh partner's reset values in ALIGN flits free no queue entry    partner_reset
A side that misses the fresh side's ALIGN fields renumbers later     core_reset, partner_reset
Old flits behind a stalled router leave before any new flit arrives  core_reset, partner_reset
Both sides ask for sleep at once                                     sleep_wake
Both sides ask as late as they can, with the partner first           sleep_wake
A FIFO out of range retrains the link and raises its interrupt       fifo_range
A settings write during a core reset takes no wait state             core_reset
A short core reset leaves the settings handshake paired              core_reset
A short AHB reset leaves the status handshake paired                 ahb_reset
A channel reset while the partner's forwarded clock is stopped       fifo_range, sleep_wake
A partner that restarts its training during the PRBS check           partner_reset
An RX engine that never reaches its mask step fails its channel      stuck_after_training
Every RX channel fails at once, and no channel without rounds        stuck_after_training
TX wires low after every core reset and channel reset                every run, core_reset
Scan capture timing                                                  not covered by this bench
==================================================================== =========================

Latency at the planned deskew depth
-----------------------------------

The receive latency limit of 16 cycles is stated for the planned deskew depth
of 4, while the partition is built with DESKEW_DEPTH 2. You measure both depths
with::

    make bench-depth4 BENCH_JOBS=3

The target builds the bench twice with Verilator, from copies of rtm_channel.sv
and of the bench package with DESKEW_DEPTH set to 4 and to 2, so the RTL is not
changed. The copies, builds and logs go to ``BENCH_DIR`` (build/bench by
default). It runs workload at each depth and prints the worst RX latency of its
100 probe flits side by side. It fails when a figure exceeds ``LATENCY_LIMIT``
(16), when a run does not pass, or when a log is missing or has no latency
line or no measured flit. It needs the ASAP7 cell models of ``make sim-cells``
and makes them first. ``BENCH_LATENCY_FLAGS=--logs-only`` reads the logs of an
earlier build again.

============ ================ ==================== =======
Depth        Flits measured   Worst RX latency     Limit
============ ================ ==================== =======
4            100              14 cycles            16
2            100              12 cycles            16
============ ================ ==================== =======

These figures come from ``make bench-depth4`` on the same tree. Each UI of
depth adds one cycle, as the RX pipeline of the specification has it. The
bench's fixed channel phases do not reach the specification's worst phase,
which gives 13 cycles at depth 2. With ``LATENCY_LIMIT=1`` the target fails on
both figures, and with a ``BENCH_DIR`` that holds no logs it fails on the
missing logs.

Synchronizer sources
--------------------

A synchronizer catches a glitch on its input as readily as a real change, so the
data input of every rtm_sync must come straight from a flip-flop. A bench run
cannot show a violation, and synthesis can hide one by recoding the logic in
front of the synchronizer. You check the RTL as written with::

    make check-sync-sources

The script (scripts/check_sync_sources.py) elaborates rtm_channel and rtm_top
with yosys from the file lists of designs/rtm_channel.json and design.json,
using only proc, flatten and opt_clean, and follows the data input of every
rtm_sync back through plain connections. It passes a flip-flop output or a
constant, and a port of rtm_channel, which the rtm_top pass follows to its
driver. Any other source fails the check and is named with its place in the
RTL, unless the instance is listed in the script with a written reason (the list is
empty now). A listed instance whose input has become a flip-flop or a constant
fails as well, so that its reason is removed. The check
also fails when yosys is missing or fails, when a netlist is empty and when no
rtm_sync is found. It takes about
15 s and runs in CI as ci-sync-sources.

The check failed on b26037a with nine findings, the two sources below in the
partition and in each of its four copies. It passes on the current RTL, where
both come from a register (u_rx_train.train_done and channel_fifo_run).

=========================================== ======================================================
Synchronizer                                Source on b26037a
=========================================== ======================================================
u_train_done_sync of every partition        the compare state == DONE of the 3-bit state of
                                            u_rx_train
u_fifo.u_run_sync of every partition        the AND of cc_fifo_run and train_fifo_run that rtm_top
                                            drove onto the partition's fifo_run pin
=========================================== ======================================================

Coverage
--------

Sign-off counts the lines and branches of the RTL that the runs reach, with each
module's instances counted as one, and asks for 90% of each at both levels. The
partition is counted through the top, as the bench instantiates it. You measure
it with::

    signoff run signoff/rtm_channel.toml --only design,bench,coverage
    signoff run signoff/rtm_top.toml --only design,bench,coverage

============ ====================== ======================
Level        Lines                  Branches
============ ====================== ======================
rtm_channel  96.7%                  98.3%
rtm_top      97.9%                  97.1%
============ ====================== ======================

Sign-off counts coverage only when every run passes. The figures above are
from CI on commits 0fd89ca and fda5fb6, which read the same. fifo_range reaches
the overflow and underflow branches of rtm_cdc_fifo, which no other run
reaches.

The points below were unreached on commit 4cbb947, and the list was not read
again against fda5fb6. Each is either unreachable in simulation or left out to
keep the runs short.

================================== ===============================================================
Point                              Reason
================================== ===============================================================
rtm_pkg, crc16_init_term           A constant function. It runs when CRC_INIT_TERM is elaborated,
                                   never in a run.
rtm_ahb_regs, saturating add;      The counters saturate after 65,535 events or quiescent cycles,
rtm_clock_ctrl, idle count at      far beyond the time of a run.
0xFFFF
rtm_tx_queue, stall count held     A report that stalls for 64 cycles always causes a rewind,
at 64                              which starts the count again.
rtm_clock_ctrl, default phase;     The phase register never holds a code outside the named
rtm_settings_cdc, default word     phases, and the fabric side sends no MAP_DATA setting for
                                   words 5 to 7.
rtm_clock_ctrl, wait for a         Once a side is armed no data flit goes, so SLEEP_DONE and each
control slot                       flush flit leave in the cycle they are asked for.
rtm_clock_ctrl, faults in the      Reachable, but not run. Once the DUT has sent SLEEP_DONE the
flush and gate phases              partner goes to sleep, and the link comes back only through a
                                   wake, an ALIGN time-out of 4096 cycles and a training.
rtm_chan_align, wait state and a   Needs a channel whose FIFO holds too few entries when the
channel held at its target         search ends. The fixed channel phases of the bench never give
                                   that.
rtm_train_decoder, a frame with    Reached only when the DUT decodes a lane map frame sent before
valid clear                        the partner has its masks, which no training of the bench
                                   gives.
================================== ===============================================================

Mutants
-------

Sign-off draws 30 mutants over all modules and 20 more in control logic, and
counts one as caught when a run fails or hangs. You run it with::

    signoff run signoff/rtm_top.toml --only lock,design,bench,coverage,mutants -j 3

On commit fda5fb6 (CI) the runs caught 30 of 30 and 19 of 20 at the
partition's level and 29 of 30 and 18 of 20 at the top's. With the deskew
run's late echo on wire 83 (commit a73b745) the partition's runs catch 30
of 30 and 20 of 20. On commit 3f3c353, with the sleep collision and the
broken-channel detector, the top's runs catch 29 of 30 and 18 of 20 again,
with the three survivors below. At each level one
mutant of the control draw was proved equivalent and replaced, at the
partition's bit 8 of rtm_rx_train's step in the start step (see the table).
Three survivors change nothing that a run can see:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Survivor
     - Reason
   * - rtm_training, bit 3 of the ALIGN cycle counter inverted
     - The inverted bit permutes the count, which still first reads 0xFFF after
       4095 increments, so the time-out comes in the same cycle.
   * - rtm_deskew of channel 1, bit 0 of the offset reset value inverted
     - A wire keeps its reset offset only when it has no rising edge in the lock
       frame. Such a wire is stuck and masked, and a stuck wire reads the same at
       every tap.
   * - rtm_train_decoder of RX channel 0, map_start reset to 1
     - map_start only clears the lane map's bad-wire count before a load, and
       every load starts with its own map_start.

Bit 8 of rtm_rx_train's step, held at 0 in ``step + 9'd1``, survived on
0fd89ca and was proved equivalent on fda5fb6. The start step is entered with
step at 0 and adds one only while step differs from START_ONES (8), so the
sum's input never exceeds 7.

The survivor of the RTL repair with ``!found[w]`` held at 1 in the offset logic
of rtm_deskew (partition, control draw) holds the term for wire 83 only. The
four RX channels share the partition, so it holds it on every channel. With it, a
later rising edge in the lock frame overwrites the offset of the first. At a
DESKEW_DEPTH of 2 the two offsets differ only when the later edge falls in the
last lock step, where the offset clamps to 0. A late echo wire has such an edge,
but none of the late echo wires of sparing is wire 83. The second training of
deskew therefore gives wire 83 of every RX channel a late echo. Training must mark
that wire bad, and with the mutant MASK_DATA of RX channel 0 reads without it, so
deskew now catches the mutant.

Assumptions
-----------

Where the specification leaves room, the bench takes the reading below.

* "Cycle k" of the RX latency is the first core edge at or after the
  rx_fwd_clk edge that captures the last slice of the flit.
* The TX wires stay low from a core reset or a channel reset until the first
  marker of the round, as they are during a core reset. The round checker still
  finds a round by its start step.
* A side may leave training in the middle of a round once it has sent a whole
  lane map step with valid and have_yours set.
* flit_in_credit pulses in every one of cycles 4 to 131 after reset.
* A write whose address phase is sampled at the first fabric edge with
  ahb_hresetn high is taken.
* Of two settings writes made during a core reset, the second completes only
  after the reset has ended, since the core side cannot take the first before.
* MAP_INDEX and MASK_DATA count channels as RX channels, and STATUS bit 4 + c
  marks RX channel c as failed.
* WAKE_LOG records the regions in the wake order of the specification, one
  cycle apart, for every kind of wake.
* The partner's R timer only runs while a sent flit is unacknowledged, and its
  1024-cycle idle-entry timeout starts once it is armed.
* A bad TX wire carries the bit of the good wire above it, as the
  specification's partition units say.
* DESKEW_DEPTH is 2, the depth that the partition is built with, since it is not
  visible at the ports. Only ``make bench-depth4`` runs the bench at 4. No run
  delays a wire by more than DESKEW_DEPTH - 1 cycles after the lock delay.
* A wire's deskew offset is the distance from its first rising edge in the lock
  frame to the frame phase Q, clamped to DESKEW_DEPTH - 1, and only that offset
  reads the wire without error.
* A core reset ends the round check until the next start step. Until the
  first marker only the reset wire check applies.
* The specification lists 32 bad CRCs in a row as a cause to leave the active
  state. The DUT also leaves an ALIGN phase on them, and the bench accepts it.
* A failed channel keeps the link in training, so a run starts the next training
  with a core reset. STATUS shows no failed channel from that reset until the new
  training has its masks.
* A training brings the link up within five rounds and 256 cycles (the training
  bound) once the partner's forwarded clocks run. An RX engine has its mask
  within two partner rounds, one to reach a marker frame and one through the
  PRBS step. The lane map exchange takes three rounds more, to send valid, to
  receive have_yours and to send a whole lane map step with both flags, and the
  ALIGN phase takes under 256 cycles.
* A partner that restarts in the middle of a round may cost the DUT one round
  more (the restart bound). A partner that wakes into an ALIGN phase while the
  DUT trains waits out its ALIGN time-out first.
* An RX channel whose engine cannot reach its mask step is failed at most 2048
  cycles after the first engine of the training has its mask. STATUS shows it within
  three rounds and 2048 cycles of the reset before the training. The replay and
  the channel reset take under a round, the first engine has its mask two
  rounds later, and the status snapshot fits in the rest of the first round.
* When no RX engine has its mask, a channel fails 2048 cycles after the first
  round of the partner's training was seen in the slices read from a FIFO, at
  the round's eighth marker. The DUT reads its FIFOs from its first marker on,
  so the bench counts from the later of that marker and the start of the
  partner's training. A whole round of the partner starts within 968 cycles of
  that, its eighth marker follows 112 cycles later, and the marker reaches a
  FIFO slice within the 16 cycles of the RX latency limit. With a status
  snapshot of 32 cycles and a register read of 8, STATUS shows the failure
  within 3184 cycles.
* After a collision the DUT may send SLEEP_DONE as soon as it has the partner's
  SLEEP_ACK, and may gate without reading the partner's SLEEP_DONE, so the bench
  times neither. The partner, as a side that answered, still arms on the DUT's
  SLEEP_ACK and sends SLEEP_DONE 8 cycles later.
* A requester keeps sending SLEEP_REQ until it gets SLEEP_ACK or a flit from its
  router, so the 1024-cycle limit of idle entry starts once a side is armed.
  A CRC error counts as a fault from the request on.
* MAP_DATA words 5 to 7 and MASK_DATA words 5 to 7 read as zero, and a write
  there changes no forced wire. COUNT_DATA of a wire past 135 reads zero.
* Whether a training after an ALIGN time-out or after CTRL.link_enable is set
  again counts in REWINDS as a retrain is not specified, so runs count retrains
  from a value read after such a training.

Not covered
-----------

* Scan shift and capture. scan_clk toggles, but scan_mode and scan_en stay at 0.
* Unknown values. Verilator is a two-state simulator, so the checks for unknown
  outputs cannot fail in it. With random initial values, the reset value checks
  catch a register that the reset misses.
* Frequency offset between the two PLLs, which the specification places outside
  the design.
* A ninth bad wire in the TX direction. The two sides that ask at once in
  sleep_wake ask within one round trip, not in the same cycle.
* Saturation of CRC_ERRORS and REWINDS.
* The first-edge rule of the lock step on most wires. An echo wire shows it, but
  the quiet cycles of the search allow only a few echo wires per channel.
* Exact error counts of RX channels 1 to 3 when half their wires are stuck. Only
  their masks are read, to keep the runs short.
* The TX wires after a channel reset that no run announces. Only core_reset
  announces its retrains to the reset wire check.

A run that fails is listed in signoff/pending, one row per level, until it passes.
