Bombazine-RTM specification
===========================

Bombazine-RTM carries 512-bit flits between the mesh router of one reticle
field and a mirrored copy of itself across the stitch line. Each core_clk
cycle one flit leaves on four channels of 136 wires and one flit arrives on
four other channels. The block spares failed wires, checks every flit with a
CRC-16 and replays what arrives damaged. It is built in ASAP7 for 1.0625 GHz
(941.2 ps) at the SS corner, as four copies of one hardened channel partition
(rtm_channel) under a top (rtm_top) that holds the flit paths, 16 SRAMs,
training, clock control and the AHB-Lite registers.

Ports, registers, reset timing and the outcome of requests that meet are
given in the interface page. This page gives the protocol, the units and
their pipelines, clocking, the floorplan and the derived sizes.

Flit format
-----------

A flit has 512 bits. Slice c holds bits [128c+127:128c].

============ ===========================================================
Bits         Field
============ ===========================================================
[479:0]      payload
[487:480]    seq: bit 7 set for a data flit, bits 6:0 a sequence number
[495:488]    ack: bit 7 selects the report, bits 6:0 a sequence number
[511:496]    CRC-16 over bits [495:0]
============ ===========================================================

The CRC uses polynomial 0x1021 and initial value 0xFFFF, without reflection
or final inversion. Bits are taken from bit 495 down to bit 0. Because the
CRC is linear, it is the XOR of a constant, a term of the payload and a term
of the 16 header bits. The TX side computes the payload term at entry from
four slice partials and stores it with the flit. At send it folds in the
header term.

Control flits
~~~~~~~~~~~~~

A flit with seq[7] clear is a control flit. Its seq[6:0] carries the sender's
next new sequence number. Every slice of a control flit carries the same
32-bit marker in its low bits, so that each channel can recognize it alone.

============== ===============================================================
Slice bits     Field (every slice; slice 3 has payload bits [95:0] only)
============== ===============================================================
[15:0]         0xA5C3
[23:16]        message code
[31:24]        ALIGN count (zero in other messages)
[63:32]        fields, in slice 0 only; zero in slices 1 to 3
rest           zero
============== ===============================================================

============ ====== ==============================================================
Message      Code   Fields in slice 0
============ ====== ==============================================================
IDLE         0x01   none
ALIGN        0x02   [32] aligned, [33] fresh, [34] renumbered, [46:40] expected
                    number E, [54:48] oldest undelivered number O, [62:56] next
                    new number N
SLEEP_REQ    0x03   none
SLEEP_ACK    0x04   none
SLEEP_DONE   0x05   none
============ ====== ==============================================================

Payload of a data flit can contain the marker. Two decoders therefore look
at slices without a CRC only while the protocol has ended data traffic: the
channel aligner during ALIGN, and the FIFO write side's SLEEP_DONE detector
while it is armed. Every other decision is taken on a flit with a good CRC.

Link protocol
-------------

The link is go-back-N with piggybacked acknowledgment, so each direction
moves one flit per cycle and no flit is spent on acknowledgment.

Sequence state
~~~~~~~~~~~~~~

Each side holds, modulo 128:

====== ===================================================================
Name   Meaning
====== ===================================================================
W      next number given to a flit that enters the queue
S      next number to send
A      oldest undelivered number (the queue holds A to W - 1)
E      next number expected from the partner
D      last number delivered to this side's router
====== ===================================================================

A flit takes its sequence number when it enters the queue, so a queue entry's
address is its sequence number. Internally the pointers carry an eighth bit
so that a full queue (128 entries) differs from an empty one.

Acknowledgment
~~~~~~~~~~~~~~

Every flit, data or control, carries an acknowledgment. A two-bit counter in
the flit register selects it: in one flit of four (counter at 0) ack is
{1, E - 1}, the receive report R, and in the others ack is {0, D}, the
delivery report. Both are cumulative.

* A delivery report frees queue entries up to and including D, and each
  freed entry returns one flit_in credit. A report outside [A - 1, S - 1]
  is ignored.
* A receive report outside [A - 1, S - 1] is ignored. A report that moves R
  forward is progress.
* R is set to A - 1 at link-up and whenever a delivery report moves A past
  R + 1, so R stays in [A - 1, S - 1].
* A report that arrives in the cycle of a rewind or a link-up is dropped. The
  next one restores it, since reports are cumulative, and S never falls below A.

Only flits with a good CRC count, and only in the states active and sleep
entry. Acknowledgments carried by ALIGN flits are ignored, because a fresh
side's reset values would otherwise free the partner's queue.

Window and send order
~~~~~~~~~~~~~~~~~~~~~

A new data flit (number S) is sent only while S - A < 64, so the partner's
64-entry receive buffer never overflows. Each cycle the flit register takes,
in this order of priority:

#. a data flit, when the link is active, S differs from W and the window is
   open;
#. otherwise the control message requested by clock control or training,
   or IDLE.

Rewind
~~~~~~

The receiver accepts a data flit only when its CRC is good and its number is
E, and drops every other flit. It keeps no other state about errors. The
sender rewinds (S := R + 1) when all of these hold:

* R + 1 differs from S, so a sent flit has not been received;
* R + 1 has differed from S for 64 cycles with R unchanged, which is longer
  than the round trip of about 50 cycles;
* no rewind happened in the last 64 cycles.

Under router back-pressure the partner still receives every flit, R reaches
S - 1 and the sender waits for delivery reports with a closed window; no
rewind happens. A damaged flit stops R and causes one rewind after 64
cycles. Four rewinds without progress mean that a wire has failed since
training: the link retrains and keeps its sequence state.

Retraining
~~~~~~~~~~

The link leaves the active state or the ALIGN phase for training when:

* four rewinds happen without progress;
* 32 flits in a row arrive with a bad CRC;
* a FIFO overflows or underflows;
* the ALIGN phase does not end within 4096 cycles;
* CTRL.retrain is written.

Training keeps W, S, A, E and D, and at link-up S := A, since flits in flight
were lost.

Link-up and the fresh flag
~~~~~~~~~~~~~~~~~~~~~~~~~~

A side is fresh from its core reset until its first link-up. ALIGN flits
carry the fresh flag, the renumbered flag, E, O = A and N = W. A side that
receives an ALIGN flit with a good CRC and the fresh flag renumbers at once:

* E := the partner's O, since the partner replays from its oldest
  undelivered flit;
* D := E - 1 - (entries in the RX buffer), so that deliveries of flits still
  buffered from before the reset move D back into line.

It renumbers again on every later such flit, which gives the same values
because O does not move in the ALIGN phase. From then on the side sets the
renumbered flag in its ALIGN flits once its RX buffer holds no flit of the old
numbering. No data flit is accepted in the ALIGN phase, so this is the case
once the RX buffer is empty. The side does not go active before then. This
keeps the fresh side's window from covering RX buffer entries that old flits
still hold.

A fresh side goes active only after it has received the renumbered flag. At
its link-up it renumbers in the same way from the last ALIGN fields it
received, and it is no longer fresh. Waiting for the flag makes sure that the
partner has taken the fresh flag before it is cleared. The renumbered flag,
and the record of the partner's, are cleared whenever the side is not in the
ALIGN phase, so every ALIGN phase starts without them. After a power-on reset
both sides are fresh, and each sends the renumbered flag as soon as it has
seen the other's fresh flag.

The fresh side's own queue is empty after the reset. Its first flit takes
number W = 0, which the partner now expects. Flits in the reset side's
router were reset with it. No stale flit is delivered and neither side
waits for a number that will not come. If the partner goes active before the
fresh side has received the renumbered flag, the fresh side stays fresh, its
ALIGN phase times out and the next ALIGN phase repeats the exchange.

Training
--------

Training finds each channel's wire skew and bad wires in both directions,
exchanges the lane maps and ends in the ALIGN phase. The training unit at the
top drives each TX channel's training source and reads each RX channel's
training results. Patterns are sent on whole channels, so each of the 136
wires carries the same kind of pattern.

Training round
~~~~~~~~~~~~~~

A side in training sends rounds on every TX channel until the exchange has
ended. A round lasts 968 cycles:

========== ======== ==================================================================
Step       Cycles   Wires
========== ======== ==================================================================
markers    256      16 frames of 16 cycles: 1 in the first cycle of each frame, else 0
start      17       16 cycles of 1, then 1 cycle of 0
PRBS       512      parallel PRBS-31 (x^31 + x^28 + 1), 136 bits a cycle, from all ones
gap        16       0
lane map   167      12 cycles of 1, one of 0, valid, have_yours, 136 mask bits
                    (wire 0 first), then 16 cycles of 0
========== ======== ==================================================================

In the markers, start, gap and lane map steps every wire carries one bit
(broadcast). The PRBS generator advances 136 steps a cycle: wire w carries
bit 136n + w of the sequence in cycle n of the step.

TX channel c carries in its lane map step the mask of RX channel 3 - c, with
valid set once all four RX channels have a mask, and have_yours set while the
last lane map frame decoded on each of the four RX channels had valid set. A
partner that restarts its training sends frames without valid, which clears
have_yours.

Receive side
~~~~~~~~~~~~

Each partition's RX training engine works in rx_fwd_clk from the wires
alone, so it does not depend on when the partner started its round. It is
restarted by the channel reset. The partition keeps the receive side in reset
until the core side has seen it there, so a channel reset that falls while
rx_fwd_clk is stopped restarts the engine once the clock runs again. Until
then the partition reports neither ready nor done.

#. Search. The engine waits for 8 quiet cycles (at most 8 wires high at the
   capture register) followed by a cycle with at least 9 rising edges. At
   most 8 wires are bad, so at least one good wire is seen. The frame phase
   Q is set DESKEW_DEPTH - 1 cycles after that edge.
#. Lock. In the next frame each wire's first rising edge sets its deskew
   offset to the distance to Q, clamped to DESKEW_DEPTH - 1. Unless at least 9
   wires rise at the same phase in that frame, the engine clears the offsets
   and searches again, because the first ones of the start and lane map steps
   also look like a marker after a quiet gap.
#. Start. After at least 8 cycles with a majority of the deskewed wires at 1
   (69 or more), the first cycle with a majority at 0 (67 or fewer) ends the
   start step. Exactly 68 ones breaks the run. The reference
   PRBS starts from all ones in the next cycle.
#. Check. For 512 cycles each wire is compared with the reference. An 8-bit
   saturating count per wire records the errors.
#. Mask. A wire is bad when its count is 2 or more, or when the forced mask
   from the registers marks it. The engine walks the mask from wire 0 to 135,
   loads the unshift selects, counts the bad wires and reports the mask, its
   count and done to the core domain. More than 8 bad wires mark the channel
   failed.

The engine reports a mask only from a whole round. While it walks the mask,
it checks that the partner's lane map preamble follows the gap at its place
(the last cycle of the gap at 0, 12 cycles at 1, then a 0, by majority). A
partner that resets or restarts its training during the check cuts its round,
so the preamble is missing, and the engine then searches again instead of
reporting.

A good wire that arrives earlier than the first 9 rising edges lands outside
the deskew range and is found bad by the PRBS check, which the spares then
cover.

Lane map exchange
~~~~~~~~~~~~~~~~~

The training unit decodes the lane map step of each RX channel from the FIFO
output. Each cycle's bit is the majority of 32 of the 128 unshifted bits
(bits 0, 4, 8 and so on). At most 8 wires are bad, so at least 24 of the 32
are right. A frame starts after 16 zeros, 12 ones and a zero, and is taken
only if 16 zeros follow it. The mask itself has at most 8 ones, so no frame
starts inside a mask, and the zeros around it keep the start step and the
PRBS step from passing for a frame. A valid frame received on RX
channel j loads TX channel 3 - j's lane map: the partition shifts in the 136
bits and computes each wire's select as the number of bad wires below it.

The exchange ends when this side has sent a whole lane map step with valid
and have_yours set and has received valid frames with have_yours set on all
four RX channels. The side then enters the ALIGN phase. The partner ends
within one round, since it has received the same flags.

A channel with more than 8 bad wires on either side keeps the link in
training, raises STATUS channel failed and the interrupt. An RX channel whose
engine has reported no mask is failed as well, 1024 cycles after the first
engine of the training reported, or 2048 cycles after the partner's present
rounds were first seen, whichever comes first. All four engines train on the
same rounds of the partner and report within a few cycles of each other, so
only the channel's wires or a stopped forwarded clock can hold one back that
long (for example 9 wires stuck at 1, which never give a quiet cycle, or 68
wires stuck at 0, which never give a majority of ones).

A round is seen on an RX channel when its markers step shows in the slices
read from the FIFO. A frame edge is the first rising bit after at least 8
slices without one, and the round is seen at the eighth edge in a row that
comes 16 slices after the previous edge, within 4 slices because the engine
loads its deskew offsets during the markers step. The slice carries wires 0
to 127 before the lane map is applied, and one good wire among them is
enough. The count starts at the first round seen in this training. It starts
again, and a verdict that it gave is withdrawn, when a channel sees a round
less than 896 cycles after the round it saw before, because the partner has
then restarted or reset its training. A partner that restarts after its lane
map preamble has passed leaves whole rounds behind, so the engines report
from the round that it cut or from the one that follows it.

Stuck wires and a partner that sends nothing show no frame edge. Flits show
no markers step either, because ALIGN flits change their count in every
flit and an active partner trains after 32 bad flits. A partner that does
not train, or that restarts or resets its training, therefore fails no
channel. The 2048 cycles are two rounds of 968 and 112 cycles more, so an
engine that missed the markers of the round that started the count has had
a whole round since. A mask that the engine reports later replaces this
verdict.

An engine reports once per training, so a failed RX channel keeps the link
in training until a new training starts, after CTRL.retrain, a core reset, or
link_enable cleared and set again. The partner's count for a TX channel is
taken from each valid frame, so it clears, and the exchange can end, when the
partner trains again and sends a good lane map. A partner that resets or
restarts its training leaves no channel failed on this side, since its frames
without valid drop what was decoded from it, and an engine whose check it cut
searches again.

ALIGN phase
~~~~~~~~~~~

The side sends ALIGN flits through the normal flit path, with the lane maps
applied, each with an 8-bit count that rises by one per flit. The channel
aligner pops each FIFO until it has popped an ALIGN slice, takes the first
count seen plus 8 as the target K, pops every channel until it has popped the
ALIGN slice with count K, and stops after the slice that follows it. Each pop
is decided a cycle ahead from a fifo_level that is a cycle old, and a channel
is popped only while its fifo_level exceeds the pops issued to it in the last
two cycles. Lockstep reads start in the next cycle in which every channel can
be popped, which leaves 3 entries in the last channel while its write side
writes every cycle. Only equality is compared, so the count may wrap.
The side sets the aligned flag in its ALIGN flits from then on, and clears
it in every ALIGN flit before, also in the ALIGN phase of a wake.

The side goes active once it is aligned, has received an ALIGN flit with a
good CRC and the partner's aligned flag, and has sent at least 16 ALIGN flits
with its own aligned flag. The partner cannot miss the flag, because the side
keeps sending ALIGN until then. A side that has renumbered or is fresh also
waits as Link-up and the fresh flag describes.

Sleep and wake
--------------

Idle entry
~~~~~~~~~~

A side is quiescent when its queue is empty (A = W), no flit is in the TX
pipeline, the landing register is empty, the RX buffer is empty, no
flit_in_credit pulse is pending, and CTRL.sleep_enable is set. After
IDLE_CYCLES quiescent cycles in the active state a side sends SLEEP_REQ.

========================== =================================================================
Step                       Rule
========================== =================================================================
Request                    A sends SLEEP_REQ in every control flit until it receives
                           SLEEP_ACK. It withdraws the request on a CTRL.wake write
                           and whenever it stops being quiescent, for example on a
                           flit from its router or a cleared CTRL.sleep_enable.
Agree                      B, if quiescent, answers SLEEP_ACK in every control flit.
                           Otherwise it ignores the request.
Arm                        A arms its FIFO SLEEP_DONE detectors on SLEEP_ACK, waits 8
                           cycles for the arm to cross into rx_fwd_clk, then sends
                           SLEEP_DONE once.
Answer                     B sends SLEEP_DONE once after it has received A's SLEEP_DONE
                           with a good CRC, which shows that A is armed. B then drops
                           fifo_run on all four channels and reads each FIFO empty.
Flush                      After its SLEEP_DONE each side sends 16 IDLE flits, which
                           carry SLEEP_DONE through the partner's capture and deskew.
Gate                       A gates channel c once it has read SLEEP_DONE on RX channel c,
                           and B once FIFO c is empty. Each waits for its own flush to
                           leave, and both flit paths follow the last channel.
========================== =================================================================

B arms no detector, because A can still give up its request and send data
flits until SLEEP_ACK reaches it, and their payload may carry the SLEEP_DONE
marker. A can no longer give up once it has received SLEEP_ACK, and B sends
no data flit from SLEEP_ACK on, so A's detectors see only control flits.

When both sides ask at once, each side that is quiescent answers the other's
SLEEP_REQ with SLEEP_ACK and sends SLEEP_ACK, never SLEEP_REQ, in its control
flits from then on. A side that has answered and then receives SLEEP_ACK arms
nothing. It sends SLEEP_DONE once, drops fifo_run on all four channels and
reads each FIFO empty, as an answering side does after the partner's
SLEEP_DONE, then sends its flush and gates. The partner sends no data flit
from its SLEEP_ACK on, so nothing is lost. An arm taken from the partner's
SLEEP_ACK would follow it through the whole receive path and could reach the
write sides after the partner's SLEEP_DONE, which can follow it by as few
as 9 cycles.
A SLEEP_REQ that arrives after the partner's SLEEP_ACK takes the link
through training.

A channel is gated 18 control flits after its own SLEEP_DONE (16 IDLE flits
and the two partition stages), and both flit paths one cycle after the last
channel.

Once armed, a FIFO's write side stops after writing a slice with the
SLEEP_DONE marker, so both pointers are equal when the partner's forwarded
clock stops. The stop clears when the synchronized fifo_run or the
synchronized arm is low, so a partner whose clock stopped before this side's
fifo_run fell still restarts the write side once the arm drops at wake. Once
armed, the read side also stops after popping a slice with the SLEEP_DONE
marker, and it ignores further pops, without moving its pointer or flagging
underflow, until the arm falls. The aligner's pops are registered a cycle
ahead, so this keeps the pop already in flight from emptying the FIFO.

B's write sides stop on fifo_run instead. B takes FIFO c as empty once its
fifo_level reads 0 with no pop in flight, from 12 cycles after fifo_run fell.
The run synchronizer, the last write and the pointer synchronizer back take
up to 7 of those cycles, and the rest is margin for wander. While it reads
the FIFOs empty, B pops a channel only while fifo_level covers the pop, and
the flits it reads do not reach the RX check.

FIFO flags are masked from SLEEP_ACK until the next alignment.
Any other message, a CRC error or 1024 cycles without progress during idle
entry take the link through training.

Wake
~~~~

A side wakes on a flit at flit_in, a write of CTRL.wake, a MAP_DATA write
that reaches the core side while the RX flit path is gated, or a wake request
from a channel's activity detector. A flit or a CTRL.wake write that arrives
after the side has armed or answered is held (tx_hold), and the side wakes in
the cycle after it has gated. The detector in each partition is a
toggle register on rx_fwd_clk whose ungated core_clk synchronizer reports
activity. Clock control treats activity as a wake request once the side has
been asleep for 64 cycles, longer than the partner's longest flush. So a
partner that restarts soon after it slept is not missed, whether or not its
clock was seen to stop.

The TX flit path wakes first. The other regions follow one per cycle, in the
order channel 0, 1, 2, 3, then the RX flit path, and no gate closes again
during the wake. Clock control drives a region's enable in the cycle in which
it turns the region on, and the register beside the gate retimes it, so the
gate passes the next edge. On a flit, the landing register opens the TX gate
by itself, and clock control turns on the TX path and channel 0 together in
the cycle after the flit. On every other cause it turns on the TX path in the
cycle in which it sees the cause, and channel 0 one cycle later. The first
edge that each region receives is then:

================ ============================== ==============================
Region           Flit presented in cycle k      Other cause seen in cycle j
================ ============================== ==============================
TX flit path     k + 1                          j + 1
channel 0        k + 2                          j + 2
channel 1        k + 3                          j + 3
channel 2        k + 4                          j + 4
channel 3        k + 5                          j + 5
RX flit path     k + 6                          j + 6
================ ============================== ==============================

A flit that wakes the side is therefore taken into the queue on edge k + 1,
and all six regions are on within 6 cycles. WAKE_LOG gives the same order as
offsets 0 to 5 from the TX flit path. Each FIFO's write side stays off until
its channel's core side is awake (fifo_run), so only ALIGN flits are dropped.
The link then passes the ALIGN phase and goes active at the sequence numbers
it held, without training. Clock control keeps data flits back (tx_hold) and
STATUS at wake until training has entered the ALIGN phase, two edges after
the last region is on, so only IDLE and ALIGN flits leave until the link is
active again. After a failed idle entry it likewise holds both until training
has started.

Units and pipeline
------------------

Partition units (rtm_channel)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================ ============= ===========================================================
Unit             Domain        Work
================ ============= ===========================================================
TX lane map      core_clk      136 four-bit selects, shifted in serially while training
TX shift         core_clk      input register (T5), 9:1 shift mux per wire, launch register
                               (T6); source selects data, broadcast bit or PRBS
PRBS generator   core_clk      parallel PRBS-31, 136 bits a cycle, restarts on entry to PRBS
forwarded clock  core_clk      tx_fwd_clk as the inverted gated core_clk
capture          rx_fwd_clk    136 capture registers at the pins
deskew           rx_fwd_clk    DESKEW_DEPTH taps per wire, read at the wire's offset
PRBS checker     rx_fwd_clk    reference PRBS, per-wire 8-bit saturating error counts
RX training      rx_fwd_clk    search, lock, start, check and mask steps
RX unshift       rx_fwd_clk    9:1 mux per data bit from registered selects
CDC FIFO         rx_fwd_clk to 8 entries of 128 bits, Gray pointers, overflow and
                 core_clk      underflow flags, SLEEP_DONE stop while armed
activity         rx_fwd_clk    toggle register and ungated synchronizer
detector
================ ============= ===========================================================

The TX shift puts data bit w - sel[w] on good wire w. A bad wire carries the
bit of the good wire above it. A wire past the last data bit carries 0.
RX unshift takes data bit d from wire d + sel[d], where sel[d] is the number
of bad wires at or below that wire.

Partition ports
~~~~~~~~~~~~~~~

=========================== ====== ============ =========================================================
Port                        Dir    Clock        Meaning
=========================== ====== ============ =========================================================
stitch_tx_data[135:0]       out    tx_fwd_clk   Stitch wires
tx_fwd_clk                  out    \-           Forwarded clock
stitch_rx_data[135:0]       in     rx_fwd_clk   Stitch wires
rx_fwd_clk                  in     \-           Partner's forwarded clock
core_clk                    in     \-           Core clock (scan_clk in shift mode)
core_rst_n                  in     core_clk     Synchronous reset, active low (core or channel reset)
gate_enable                 in     core_clk     Regional gate enable, retimed in the partition
tx_slice_data[127:0]        in     core_clk     Slice from the flit register (T4)
cfg_tx_mode[1:0]            in     core_clk     0 data, 1 broadcast, 2 PRBS
cfg_tx_broadcast            in     core_clk     Bit sent on every wire in broadcast mode
cfg_map_shift, cfg_map_bit  in     core_clk     Shift one mask bit into the TX lane map, wire 0 first
cfg_map_start               in     core_clk     Clear the lane map's bad-wire count before a load
cfg_force_bad[135:0]        in     core_clk     Forced-bad wires, quasi-static
cfg_count_index[7:0]        in     core_clk     Wire whose error count is reported, quasi-static
fifo_run                    in     core_clk     Let the write side write (level)
fifo_stop_arm               in     core_clk     Arm the SLEEP_DONE stop (level)
fifo_rd_en                  in     core_clk     Pop one entry
rx_slice_data[127:0]        out    core_clk     Entry popped in the previous cycle
fifo_level[3:0]             out    core_clk     Entries seen by the read side, registered
fifo_overflow               out    core_clk     Write side wrote into a full FIFO (sticky to reset)
fifo_underflow              out    core_clk     Read side popped an empty FIFO (sticky to reset)
sts_rx_ready                out    core_clk     rx_fwd_clk domain has left reset
sts_train_done              out    core_clk     RX training engine has its mask
sts_bad_mask[135:0]         out    core_clk     Bad-wire mask, stable while sts_train_done
sts_bad_count[7:0]          out    core_clk     Number of bad wires
sts_error_count[7:0]        out    core_clk     Error count of wire cfg_count_index
wake_request                out    core_clk     Partner's forwarded clock is running (ungated)
scan_en, scan_mode          in     scan_clk     Scan controls
scan_in[3:0], scan_out[3:0] in/out scan_clk     Chains 4c to 4c + 3
=========================== ====== ============ =========================================================

Quasi-static signals change only while the receiving side does not use them,
so they cross with a bounded delay and no synchronizer; sts_train_done,
sts_rx_ready and fifo_run cross through rtm_sync.

Top units (rtm_top)
~~~~~~~~~~~~~~~~~~~

================ ========================= ==================================================================
Unit             Domain                    Work
================ ========================= ==================================================================
reset pipeline   core_clk, ungated         3 registers on core_rst_n
landing register core_clk, ungated         flit_in_data and flit_in_valid registers (T1)
TX CRC           TX flit path              slice partials (T2), combine (T3)
TX queue         TX flit path              W, S, A, window, rewind, SRAM write and read (T3), flit_in
                                           credits
TX framer        TX flit path              bypass or SRAM word or control flit, header, final CRC, flit
                                           register (T4)
channel align    RX flit path              ALIGN search, lockstep FIFO reads, flit assembly
RX check         RX flit path              slice partials, combine, CRC and sequence check, E, control
                                           message decode (2 stages)
RX buffer        RX flit path              64 entries, bypass when empty, flit_out register, D
training         core_clk, ungated         link state, ALIGN phase, channel resets, fresh renumbering
rounds, decoders RX flit path              training rounds and lane map decode, run only while training
clock control    core_clk, ungated         idle detection, sleep handshake, six gate enables, staggered
                                           wake, flit_out credit count
AHB registers    fabric_clk                registers, settings and status handshakes, interrupt
settings copy    core_clk, ungated         applied CTRL and IDLE_CYCLES settings, handshake
                                           acknowledge
forced mask copy RX flit path              applied MAP_DATA words (force_mask)
================ ========================= ==================================================================

Top-level signals between units
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========================== ================ ================ ==============================================
Signal                      From             To               Meaning
=========================== ================ ================ ==============================================
land_valid, land_data       landing          TX CRC, clock    T1 flit; land_valid also opens the TX flit
                                             control          path gate for the next edge
link_active                 training         TX queue, RX     link state active: data flits may be sent
                                             check            and accepted
link_up                     training         TX queue         pulse on entry to active: S := A
tx_ctrl_code[7:0]           training, clock  TX framer        message to send when no data flit goes
                            control                           (IDLE when nothing is requested)
tx_ctrl_count[7:0]          training         TX framer        ALIGN count
tx_ctrl_fields[31:0]        training         TX framer        slice 0 bits [63:32]
tx_ctrl_sent                TX framer        training, clock  a control flit was loaded this cycle
                                             control
tx_seq_state                TX queue         training         A and W for the ALIGN fields
tx_idle                     TX queue         clock control    A = W and the TX pipeline is empty
tx_retrain                  TX queue         training         four rewinds without progress
rx_ack_valid, rx_ack_recv,  RX check         TX queue         a good flit's ack field: receive report
rx_ack_num[6:0]                                               (recv = 1) or delivery report
rx_recv_num[6:0]            RX check         TX framer        E - 1
rx_deliv_num[6:0]           RX buffer        TX framer        D
rx_ctrl_valid, rx_ctrl_code RX check         training, clock  a good control flit and its message,
rx_ctrl_count,                               control          count and fields
rx_ctrl_fields[31:0]
rx_crc_error                RX check         training, regs   a flit with a bad CRC
rx_bad_run                  RX check         training         32 bad CRCs in a row
rx_expect_load, value       training         RX check         fresh renumbering of E
rx_deliv_load, value        training         RX buffer        fresh renumbering of D
rx_buffer_count[6:0]        RX buffer        training, clock  entries held
                                             control
out_credit_count[7:0]       clock control    RX buffer        flit_out credits held
flit_out_take               RX buffer        clock control    flit_out register loads a flit this cycle
align_mode, train_mode      training         channel align    search ALIGN markers / pop each channel
                                                              whenever it holds 2 entries
aligned                     channel align    training         lockstep reads started in this ALIGN phase
sleep_done_seen[3:0]        channel align    clock control    SLEEP_DONE popped on RX channel c, or FIFO
                                                              c read empty; that channel is no longer
                                                              read
rx_flit[511:0],             channel align    RX check         lockstep flit, RX channel j in slice 3 - j
rx_flit_valid
=========================== ================ ================ ==============================================

Control signals between training, clock control and the registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============================== ================ ================ ==============================================
Signal                          From             To               Meaning
=============================== ================ ================ ==============================================
link_state[2:0]                 training         clock control,   DOWN, TRAIN, ALIGN or ACTIVE
                                                 registers
sleep_busy                      clock control    training         idle entry, asleep or waking: no retrain on
                                                                  silence, link_state stays ACTIVE
wake_align                      clock control    training         pulse: all regions awake after a wake; run
                                                                  the ALIGN phase
sleep_fail                      clock control    training         pulse: idle entry failed; retrain
cc_ctrl_valid, cc_ctrl_code     clock control    TX framer        SLEEP_* message; wins over training's code
tx_hold                         clock control    TX queue         send no data flit (from SLEEP_ACK on, until
                                                                  training has left ACTIVE)
sleep_armed                     clock control    channel align    stop reading a channel after its SLEEP_DONE
                                                                  (requester only)
drain_fifos                     clock control    channel align    answerer after the partner's SLEEP_DONE:
                                                                  read each FIFO empty
cc_fifo_run[3:0]                clock control    top (AND)        channel awake and not drained; fifo_run =
                                                                  cc AND training's
train_fifo_run[3:0]             training         top (AND)        channel out of reset (sts_rx_ready seen)
fifo_stop_arm[3:0]              clock control    partitions       arm the SLEEP_DONE stop
gate_enable[3:0]                clock control    partitions       channel region enables, high from the
                                                                  cycle in which a region is turned on
tx_path_enable, rx_path_enable  clock control    top gates        flit-path region enables; the TX gate also
                                                                  opens on land_valid
rx_path_open                    RX flit-path     registers        the RX flit path takes the next edge; a
                                gate                              SET_MAP message is taken only then
credit_pending                  TX queue         clock control    flit_in credits not yet returned
tx_rewind                       TX queue         registers        pulse per rewind
retrain_event, link_up_event,   training         registers        pulses for counters and interrupts
link_down_event
channel_failed[3:0],            training         registers        status
fifo_error[3:0]
settings_valid                  registers        training         settings replayed after core reset
link_enable, sleep_enable,      registers        training, clock  applied settings (core domain)
idle_cycles[15:0],                               control
force_mask[3:0][135:0]
retrain_request,                registers        training, clock  pulses from CTRL writes; wake_request_sw is
wake_request_sw                                  control          also high while a SET_MAP message waits
                                                                  for the RX flit path
wake_log[17:0]                  clock control    registers        gate open cycles of the last wake
=============================== ================ ================ ==============================================

TX pipeline
~~~~~~~~~~~

===== ======================================================== =========
Stage Work                                                     Region
===== ======================================================== =========
T1    landing register                                         ungated
T2    slice CRC partials                                       TX flit
T3    CRC combine, queue write, bypass register, SRAM read     TX flit
T4    header and final CRC, flit register                      TX flit
T5    partition input register                                 channel
T6    shift mux and launch register                            channel
===== ======================================================== =========

A flit that arrives with no unsent entry ahead of it, with the window open,
goes from T3 to T4 through the bypass register and is written to the queue
in the same cycle. Otherwise T3 reads the SRAM at S and T4 takes the word. A
flit presented in cycle k is on the wires in cycle k + 6.

RX pipeline
~~~~~~~~~~~

====================================================== ===================
Stage                                                  Cycles at depth 2
====================================================== ===================
capture, deskew                                        1 + 2
unshift, FIFO write                                    1
FIFO synchronizer, start margin and read, worst phase  5
slice CRC partials, combine and check                  2
write decision to the buffer or bypass, flit_out       2
total                                                  13
====================================================== ===================

The FIFO read takes the Gray write pointer through two synchronizer stages
(up to 3 cycles with the phase), and lockstep reads start with 3 entries in
the last channel, which adds up to 2. Each UI of DESKEW_DEPTH adds one cycle,
so depth 5 reaches the limit of 16 and depth 6 exceeds it.

DESKEW_DEPTH is 2. Depth 2 takes a skew of one whole cycle between the wires
of a channel, and a wire skewed further is found bad by the PRBS check and
spared. At the first synthesis (commit 26dc97b) depths 2 to 6 gave the
partition 30,623 to 34,360 cells, so depth 2 is also the smallest.

The partition synthesizes to 30,554 cells at depth 2 (build/rtm_channel/r4e,
commit 51aeb25) and the top to 32,832 (build/rtm_top/t5, commit cc1c8ff), and
to 33,661 with the renumbered flag (build/rtm_top/t6, and the release run
build/rtm_top/signoff). Placed and routed on the 6:1 outline, the partition
holds 29,319 standard cells and the top 42,851 (the release runs; 43,850 in
t6), so the block holds about 160,000. The first plan's estimate of about 22,000 cells for the partition,
16,000 for the top and 104,000 for the block undercounted the per-wire PRBS
error counters, the 9:1 shift and unshift muxes, the 136-input popcounts and
the FIFO read mux. Those cells are logic the design needs, not padding.

Clocks, modes and resets
------------------------

========================== ============================== ========== =========
Clock (SDC name)           Source                         Period     Modes
========================== ============================== ========== =========
core_clk                   port core_clk                  941.2 ps   func
rx_fwd_clk0 to 3           ports rx_fwd_clk[3:0]          941.2 ps   func
tx_fwd_clk0 to 3           generated, inverted core_clk,  941.2 ps   func
                           on ports tx_fwd_clk[3:0]
fabric_clk                 port fabric_clk                2.0 ns     func
scan_clk                   port scan_clk                  10 ns      shift
========================== ============================== ========== =========

A partition names its clocks core_clk, rx_fwd_clk and tx_fwd_clk, and in
shift mode the clock on its core_clk port is scan_clk. In shift mode a clock
mux at each root selects scan_clk: core_clk at the inner edge, fabric_clk at
the west edge, and rx_fwd_clk inside each partition, which takes the
partition's core_clk pin. Every clock gate is forced on by scan_mode.

All registers use synchronous reset, so every flip-flop has a scan twin.
Crossings use rtm_sync (two flip-flops) for single bits and Gray pointers for
the FIFO. Quasi-static buses are bounded with set_max_delay.

Clock gating
~~~~~~~~~~~~

core_clk reaches six regions through a clock gate each: the four partitions
and the TX and RX flit paths at the top. Every gate enable is retimed by a
register beside the gate, which resets to on, so a core reset reaches the
registers behind every gate. The landing register stays ungated to catch a
flit that arrives during sleep, and so do clock control, the synchronizers
that wake the block, the status snapshot and the gate enables. The reset
pipeline, the core-side CTRL and IDLE_CYCLES settings and training's link
state and ALIGN logic are ungated as well.

Training's rounds and lane map decoders run only in training, when every
region is awake, and take the RX flit-path clock. The forced-bad mask copy
takes it as well. A SET_MAP message is therefore taken only in a cycle in
which the RX flit-path gate is open, and while it waits it asks clock control
for a wake like a CTRL.wake write.

At least 90% of the block's core_clk flip-flops must be gated. Counted on the
synthesized netlists (DFFHQNx1 cells by the net on their clock pin, top run
rtm_top/h_rtl with partition run rtm_channel/pv), the share is 90.7%:

=============== ========== ========== ==========
Level           Gated      Ungated    Total
=============== ========== ========== ==========
top             4,970      913        5,883
4 partitions    4,452      48         4,500
block           9,422      961        10,383
=============== ========== ========== ==========

Port budgets
------------

The top's budgets are the specification's: 425 ps outside on the router ports
and core_rst_n, 800 ps on the AHB-Lite ports, 4 ns on every port in shift mode,
the 320 ps window on stitch RX and 25 ps on stitch TX. They count from the mean
clock arrival at the registers, except the stitch windows, which count at the
pins.

A partition's own budgets follow from the strip. Its inner-edge ports meet top
registers across at most about 250 um of M6 and M7 wire, so the top gets half
the period outside each inner port (470.6 ps, inputs at least 40 ps for the
top's clock-to-output). The stitch RX window is the block's, because the
partition's pins are a few microns from the die edge. The stitch TX window is
20 ps, so that 5 ps of the block's 25 ps are left for the top's short routes
from the partition's pins to the die edge. cfg_count_index and cfg_force_bad
are quasi-static and cross into rx_fwd_clk with a bound of two periods at both
levels; every other crossing has a bound of one period.

Stitch ports in shift mode
~~~~~~~~~~~~~~~~~~~~~~~~~~

In shift mode one scan_clk edge launches a stitch TX register of one copy
and captures a stitch RX register of the turned copy, because both copies'
receive trees run on scan_clk through their receive-clock muxes. The partner
is this block turned, so its capture insertion is this partition's own
receive-tree insertion in shift mode, R, and the launch insertion is this
partition's launch spine, L. Both copies take scan_clk at their core_clk
pins at one time, within the 8 ps hold uncertainty. Hold across the stitch
then needs

   L + t\ :sub:`cq` + t\ :sub:`out` + t\ :sub:`in` >= R + t\ :sub:`hold` + 8 ps

where t\ :sub:`out` runs from the TX register's clock-to-output to the pin
and t\ :sub:`in` from the RX pin to the capture register's input, both at
their minimum. Each copy's core_clk pin is the reference, so the budget
that the partition's shift constraints give both sides is one time T after
the pin's edge: each stitch TX output must reach its pin no earlier than T,
checked as L + t\ :sub:`cq` + t\ :sub:`out` - T - 8 ps (an output delay
of -T), and each stitch RX input is timed as arriving at T, checked as
T + t\ :sub:`in` - R - t\ :sub:`hold` - 8 ps (an input delay of T). The
partner is this block, so a copy that meets both checks meets the capture
across the stitch with the uncertainty counted twice. The budget is one
figure for every corner, so T must lie at or above the latest RX
requirement plus 8 ps and at or below the earliest TX arrival less 8 ps at
each corner. Every other port stays timed from the scan clock's mean
register arrival, with no outside delay.

In shift mode the registers behind the partition's clock gate are clocked
through the gate held open by scan_mode. OpenSTA passes no rising edge
through the kit's ICG model in that state, so every session of the flow
that times shift mode reads copies of the sequential libraries without the
held-open condition, as sign-off times them (flow/common/open_gate_libs.tcl).

Figures in ps after the pin, each corner timed in a session of its own
with extracted parasitics and a budget of 0 (the partitions of make
signoff run m8, commit c084ae9, after the scan leg and before the window
ECO, and of run pz, its placement with the RX delay line, routed and
through the whole ECO):

============================ ========= ========= =========
Figure                       SS        TT        FF
============================ ========= ========= =========
m8: earliest TX arrival      150.7     115.2     96.7
m8: latest RX requirement    243.5     185.2     155.0
m8: capture across stitch    -100.8    -78.0     -66.3
pz: earliest TX arrival      156.0     117.9     97.7
pz: latest RX requirement    36.8      44.3      50.3
pz: capture across stitch    +111.1    +65.6     +39.4
============================ ========= ========= =========

The RX requirement is later than the TX arrival at every corner: the
receive tree runs later than the launch spine. The capture is closed on the
RX side, where the functional window has room: in functional mode the RX
inputs of run m8's partition have 406.7 ps of setup slack and 110.9 ps of
hold slack at SS against rx_fwd_clk. A delay line of three HB4xp67 cells
(RVT) between each RX port buffer and its capture register
(flow/rtm_channel/rx_delay.tcl) takes the latest requirement about 207 ps
earlier at SS and 105 ps at FF in shift mode; in functional mode run pz's
RX inputs keep 62.7 ps of setup slack at SS (218.0 ps at FF) and have
345.9 ps of hold slack at SS. Two cells, about 35 ps less at FF by
these figures (an estimate, not run), would leave no room for T at FF.
With it, T may lie from 58.3 to 89.7 ps (both bounds at FF). T is 75 ps,
which leaves each RX input at least 30.2, 22.7 and 16.7 ps and each TX
output at least 73.0, 34.9 and 14.7 ps at SS, TT and FF on run pz.

Memories
--------

=================== ================== ===== ====================================== ===================
Use                 Macro              Count Clocks                                 Word
=================== ================== ===== ====================================== ===================
TX queue and replay fakeregfile_128x64 8     wclk and rclk from the TX flit-path    macro k holds bits
                                             gate                                   [64k+63:64k]
RX buffer           fakeregfile_64x64  8     wclk and rclk from the RX flit-path    as above
                                             gate
=================== ================== ===== ====================================== ===================

The TX queue stores the payload in bits [479:0] and the CRC payload term in
[495:480]; bits [511:496] are written as zero. The RX buffer stores the
payload. Reads take one cycle. wmask_in is tied high. Each macro sits behind a
wrapper (rtm_sram_128x64, rtm_sram_64x64). The project's model of each macro
reads the old word when a read and a write meet on one address.

The Liberty of the macros is typical only, so every figure that rests on it
is an estimate.

RTL freeze
----------

The RTL is frozen at commit 7a9aa01. That commit made the last changes that
the first full pass called for: the gated share of core_clk flip-flops, the
6-cycle wake and the mask word select beside each partition. A later change
to rtl/ needs a reason from a report, a review or a failing test, and the
commit that makes it names that reason.

Open points
-----------

The frequency offset case is outside the design: the clocks are
mesochronous, and a FIFO that runs out of range retrains the link.
