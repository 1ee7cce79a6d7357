Bombazine-RTM protocol models
=============================

The link protocol and the TX send pipeline of the Bombazine-RTM specification
are checked in two Murphi models before their RTL is written, and a Python
reference model gives the testbench's checker the flit path and the lane map.
All of them live in ``model/``:

=================== ==============================================================
File                Contents
=================== ==============================================================
link.m              Message model of the link: go-back-N, acknowledgment,
                    rewind, training, ALIGN phase, idle entry, sleep, wake and
                    the fresh renumbering after a core reset
tx_pipeline.m       The TX send pipeline from T1 to T4, cycle by cycle
rtm_ref.py          CRC-16, flit building, lane map, PRBS-31, training round and
                    the receiver's accept rule
crc_known.sv        One known CRC from rtm_pkg, compared with rtm_ref.py
check_model         Runs one model and compares its verdict with the expected one
Makefile            Every run below
=================== ==============================================================

Running the models
------------------

You run everything with ``make -C model``. It takes about 10 minutes on 3
threads and is not part of CI. It needs the Debian package rumur, a C compiler,
Python 3 and Icarus Verilog. Each verifier is compiled with ``-O2 -mcx16``, and
the build goes to ``build/model`` unless you set ``BUILD``. The targets
``link``, ``earlier``, ``literal``, ``tx`` and ``reference`` run one group each.

Every run has an expected verdict. A run that must pass fails on any error, and
a run that must find a counterexample fails unless it reports the expected
error. A run without a verdict after 5 minutes (``LIMIT``) fails, and so does a
model that cannot be built. Runs that expect a counterexample use one thread, so
that rumur gives the shortest trace, and leave it in ``build/model/NAME.out``.

Link model
----------

Two sides exchange flits over two wires, one in each direction. Each side has
its TX queue, RX check, RX buffer, training state and clock control. A wire is
an ordered queue of flits in flight. A flit is data, IDLE, ALIGN, one of the
three sleep messages or a training pattern, and every flit but a pattern carries
the acknowledgment field. A flit can arrive damaged, which the receiver sees as
a bad CRC, so its acknowledgment is lost with it. The routers present flits at
flit_in and take them at flit_out whenever they like, so delivery can stall for
as long as the run wants.

Each side handles each message by a table of its states. A message that a state
does not expect stops the run with an error, and so does a flit other than IDLE,
ALIGN or a pattern that a FIFO drops while its write side is off.

Sizes
~~~~~

The sizes keep the ratios and the wrap rules of the design. The sequence space
holds twice the window, the queue holds as many entries as there are numbers, and
the pointers carry one more bit than a number.

========================= ============ ============
Quantity                  Design       Model
========================= ============ ============
Sequence numbers          128          4
Pointer values            256          8
Window                    64           2
RX buffer                 64           2
TX queue                  128          4
Rewinds before a retrain  4            2
Receive reports           1 flit in 4  1 flit in 4
Flits in flight           about 50     2 each way
========================= ============ ============

Data flows from side 0 to side 1 only. Side 1's flits carry the acknowledgments,
and both sides take part in training, sleep, wake and reset. Every sequence
quantity of a direction is kept relative to that direction's A, which divides
the states by the number of pointer values and loses no case. Each data flit
carries a 3-bit tag that the RTL does not have, and the router at flit_out checks
the tags it receives, so a flit of an earlier round taken for a later one is
caught.

A timer is represented by the event it waits for. A rewind is allowed once no
flit numbered E is on its way to the partner and no receive report that would
move R is on its way back, which is what a wait of 64 cycles, longer than the
round trip, gives. While flits can still be damaged, a rewind is also allowed
when the partner has received more than R says, since the reports can be lost.
The 4096-cycle ALIGN limit fires only once the partner can no longer send ALIGN
flits, and the 64-cycle asleep rule holds only once the partner's flush is over.
A flush has left once the partner has read the SLEEP_DONE ahead of it.

Properties
~~~~~~~~~~

===================== =====================================================================
Property              Rule
===================== =====================================================================
Delivery              Every flit reaches the partner's router once, in order and intact.
                      After a core reset, flits in the reset side's queue may be missing,
                      and flits that its router already had may come again.
RX buffer             A flit is accepted only with room in the RX buffer.
Queue pointers        A ≤ S ≤ W, W - A ≤ 4 and S - A ≤ 2.
D trails E            D = E - 1 - (entries in the RX buffer).
Asleep                A sleeping side has an empty queue and an empty RX buffer.
Lockstep reads        A side reads its FIFOs in lockstep only while the partner's
                      forwarded clock runs, so no FIFO underflows.
FIFO overrun          No FIFO is written while its reader is gated.
Rewind                A rewind moves S back, never past the flits sent.
Drain (liveness)      From every state, with no more damage, the link can reach a state
                      where both sides are active and every flit has been delivered.
Deadlock              rumur's own check: every state has a move that changes it.
===================== =====================================================================

Cover statements make sure that a run reaches the cases that matter: a closed
window with a full RX buffer, a retrain with flits unacknowledged, colliding
sleep requests, a request given up after SLEEP_ACK, a flit held through idle
entry, both sides asleep and a partner-started wake, and in the reset run, old
flits buffered at the partner and a renumbering while they are there.

Runs and results
~~~~~~~~~~~~~~~~

The link run has sleep and no reset. The reset run has one core reset of either
side, at any offset between the two numberings, and leaves sleep out. It keeps
one flit in flight each way, and each flit carries either report by free
choice, which covers every phase of the counter.

.. list-table::
   :header-rows: 1
   :widths: 16 40 12 8 24

   * - Run
     - Rules changed
     - States
     - Time (s)
     - Verdict
   * - link
     - none
     - 975,008
     - 33
     - pass
   * - link_reset
     - reset run
     - 3,140,118
     - 106
     - pass
   * - link_old_r2
     - NAK episode, control flits damaged only, no sleep, one flit in flight
     - 704,620
     - 51
     - drain violated
   * - link_old_r3
     - gate after the own flush, no SLEEP_DONE stop
     - 37,021
     - 1
     - lockstep reads violated
   * - link_old_r4
     - FIFO write side runs whenever the clock runs, no damage, and no local
       wake until both sides sleep, so that the trace is a partner-started wake
     - 71,013
     - 2
     - FIFO overrun
   * - link_linkup_r
     - R kept through link-up
     - 429,597
     - 15
     - rewind past the flits sent
   * - link_stale_r
     - R kept when A passes it
     - 21,480
     - 1
     - rewind past the flits sent
   * - link_held_flit
     - a flit after SLEEP_ACK does not wake the side
     - 76,157
     - 2
     - asleep with a flit queued
   * - link_align_acks
     - reset run, acknowledgments counted in the ALIGN phase, as the
       specification had it before
     - 1,023,539
     - 38
     - flit lost
   * - link_fresh_flag
     - reset run, no renumbered flag, so that a side renumbers at link-up when
       either side is fresh, as the earlier rule had it
     - 1,524,154
     - 58
     - wrong first flit after the reset
   * - link_old_buffer
     - reset run, renumbered flag sent and link-up taken while old flits are
       still buffered, as the earlier rule had it
     - 801,166
     - 27
     - RX buffer overflow

Times cover the exploration alone, with 3 threads for the two runs that pass and
one thread for the others. Compiling a verifier takes about 20 s more.

What the link model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The four channels are one. The ALIGN count, the channel aligner, SLEEP_DONE
  per channel and the wake stagger of the channel regions are not modelled. A
  damaged flit is damaged in its marker too, so it never stops a FIFO.
* Payload that looks like SLEEP_DONE is not modelled.
* Data flows one way.
* Training is one step once both sides are in it. Lane maps, the run of 32 bad
  CRCs, FIFO flags, CTRL.retrain, IDLE_CYCLES, the 8-cycle arm wait and the
  1024-cycle limit of idle entry are not modelled. A pattern that reaches an
  active side takes it into training.
* One aligned ALIGN flit stands for 16, and one IDLE flit for the 16 of a flush.
* The credits at flit_in and flit_out are not counted. There is at most one
  core reset, and never in a run with sleep.

Decisions the link model forced
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model needed the rules below, which the specification leaves out or states
otherwise. Each literal reading is kept as a constant in link.m and fails in the
run named. The model also confirms two rules that the specification already
has: acknowledgments count only in the active state and in idle entry, never
from an ALIGN flit (link_align_acks shows the loss otherwise), and colliding
sleep requests are answered on both sides.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Rule in the model
     - Reason
   * - R := A - 1 at link-up, and whenever a delivery report moves A past R + 1.
     - A stale R makes the next rewind move S forward past flits not yet resent
       (link_linkup_r) or below A into the next round (link_stale_r).
   * - A flit that enters the queue after SLEEP_ACK is held, and the side wakes
       as soon as it has gated.
     - Otherwise the side sleeps with the flit and wakes only on the next one
       (link_held_flit).
   * - A side that receives ALIGN with the fresh flag renumbers at once and sets
       a renumbered flag in its own ALIGN flits. A fresh side goes active only
       after it has seen that flag.
     - Otherwise a side that misses the ALIGN fields of the partner's first
       link-up never renumbers (link_fresh_flag).
   * - The renumbered flag is set only once the RX buffer holds no flit of the
       old numbering, and the side does not go active before then.
     - The fresh side's window does not count the old flits still buffered
       (link_old_buffer).
   * - Idle entry starts at SLEEP_ACK.
     - A requester still takes data, and CRC errors, as in the active state.
   * - A side sends SLEEP_DONE once, on SLEEP_ACK or after the partner's
       SLEEP_DONE, whichever comes first.
     - When both sides request at once, both answer SLEEP_ACK and both are
       requesters, and each must still send SLEEP_DONE only once.
   * - SLEEP_REQ in the ALIGN phase and SLEEP_ACK after a request was given up
       are ignored.
     - The partner went active first, or the request was given up. A given-up
       request then reaches the partner as data during idle entry, and the link
       retrains.

The specification and the RTL (rtm_training) follow both rules of the
renumbered flag, which is bit [34] of the ALIGN fields. The earlier rule
renumbered only at link-up, when either side was fresh, and did not wait for
the old flits. link_fresh_flag and link_old_buffer each keep one half of that
rule and show the fault it had.

TX pipeline model
-----------------

Each rule of tx_pipeline.m is one core_clk edge. The model holds the landing
register (T1), the T2 register, the bypass register and the SRAM read (T3), the
flit register (T4), the queue pointers W, S and A, the four SRAM entries as tags,
the router's flit_in credits, and the credits still to be returned, one a cycle.
The inputs of each edge are free: a flit from the router when it holds a credit,
a delivery report, a rewind to R + 1, a damaged flit, and the link going down or
coming up (S := A). Reports and rewinds stay within what the partner can have
received. A T3 read returns the word that the SRAM held before the edge, as the
macro model does when a read and a write meet.

The model checks that T4 sends only the data written for its number, that the
partner accepts flits in order, that no write overruns an undelivered entry, that
the credits add up to the queue, and that the queue can always drain. It has 4
numbers, 8 pointer values, 4 entries and a window of 2. The same model with 8
numbers, 8 entries and a window of 4 passes too (192,239 states in 64 s).

============= ==================================== ======== ======== ======================================
Run           Rules changed                        States   Time (s) Verdict
============= ==================================== ======== ======== ======================================
tx            none                                 8,566    1        pass
tx_no_bypass  every flit goes through the SRAM     32       0        a flit from an entry never written
tx_s_below_a  S not held at or above A             269      0        S below A
============= ==================================== ======== ======== ======================================

Cover statements show that the run reaches a bypass, a write and a read in one
cycle, a rewind with a read in flight and in the cycle of a read, a report that frees
the entry being read, an ignored report, a rewind and a link-up in the cycle of a
report, a replayed flit dropped by the partner, and a full queue.

The model forced one rule. When a rewind or a link-up comes in the cycle of a
delivery report, S takes the new A if that lies beyond the rewind point.
Otherwise S falls below A (tx_s_below_a).

The model leaves out the CRC, the header and the control flits, T5 and T6, and
clock gating. tx_hold acts as the link being down.

Reference model
---------------

rtm_ref.py uses the Python standard library alone. It gives crc16_flit exactly
as rtm_pkg computes it, the slice partials and the header term, data and control
flits with the ack field and the ALIGN fields, the TX and RX selects from a
bad-wire mask with the shift and unshift, the PRBS-31 words, the 968-cycle
training round, the lane-map frame and its majority decoding, the receiver's
accept rule and the report window. ``python3 model/rtm_ref.py --crc HEX`` prints
the CRC of flit bits [495:0].

``python3 model/rtm_ref.py --self-test`` runs 21 checks and ends with
``21 passed, 0 failed``. It computes the CRC of "123456789" (0x29B1), and the CRC
of one known data flit (0xA029) by a byte table, by a shift register and by
binascii.crc_hqx. It checks linearity and the partials against the whole, the
refusal of a flit with one bit flipped, round trips of shift and unshift for 400
random masks of up to 8 bad wires with noise on the bad wires, the PRBS against a
31-bit register and its first 63 bits worked out by hand, and a lane-map frame
decoded by majority through 8 bad wires from a whole round, in which the start
and PRBS steps must not pass for a frame. With ``--inject-fault`` the CRC init
term is corrupted and the self-test must fail, which make checks. make also
compares the known CRC with crc16_flit of rtm_pkg under Icarus.

Counterexamples as testbench runs
---------------------------------

Each counterexample is a case that the testbench must reproduce against the RTL,
in the run named.

.. list-table::
   :header-rows: 1
   :widths: 16 64 20

   * - Model run
     - Trace
     - Testbench run
   * - link_old_r2
     - Side 0 sends flits 0 and 1, which fill the window before any delivery
       report comes back, and side 1 delivers both. An IDLE from side 0 arrives
       damaged and starts a NAK episode, so from then on every flit of side 1
       carries the receive report 1 and no delivery report goes out. Side 0's
       window stays closed, flit 2, which would end the episode, is never sent,
       and rewinds and a retrain only replay flits that side 1 drops.
     - backpressure
   * - link_old_r3
     - Side 0 sends SLEEP_REQ. Side 1 answers SLEEP_ACK, sends SLEEP_DONE and its
       flush, and gates after its own flush. Side 0 still reads its FIFOs in
       lockstep, so they underflow, and its own SLEEP_DONE and flush would be
       written into side 1's gated FIFOs.
     - sleep_wake
   * - link_old_r4
     - Both sides complete idle entry and gate. A router flit wakes side 0, its
       regions come up and it sends ALIGN. Side 1 has slept long enough and wakes
       on activity, and side 0's ALIGN flit is written into its FIFO before its
       channel region is awake.
     - sleep_wake
   * - link_linkup_r
     - Side 0 sends flits 0 and 1, and side 1 receives both. The receive report
       0 arrives, then two rewinds without progress retrain the link. After
       link-up S = A = 0 but R is still 0, so the next rewind sets S to 1, past
       flit 0, which has not been sent again.
     - crc_errors
   * - link_stale_r
     - Side 0 sends flit 0. Side 1 delivers it, and its next flit carries the
       delivery report 0, so A = 1 while R is still A - 2. The rewind computes
       S := R + 1 below A, which with the extra pointer bit lands a round ahead.
     - crc_errors
   * - link_held_flit
     - Side 0 requests sleep and receives SLEEP_ACK. A router flit then enters its
       queue and is held. Both sides exchange SLEEP_DONE, and side 0 gates with
       the flit still queued.
     - sleep_wake
   * - link_align_acks
     - Side 0 sends flit 0, and side 1 loses it in a core reset. In the ALIGN
       phase side 1's ALIGN flits carry a delivery report made of its reset
       values, which side 0 takes as flit 0 delivered. Side 1's router then
       receives flit 1 first.
     - partner_reset
   * - link_fresh_flag
     - Side 1 is active when side 0 takes a core reset. In the ALIGN phase side 1
       aligns on side 0's first ALIGN flit and receives no other, while side 0
       goes active and clears its fresh flag. Side 1 times out and both retrain.
       In the next ALIGN phase neither side is fresh, side 1 does not renumber,
       and it accepts one of side 0's new flits under its old E.
     - core_reset
   * - link_old_buffer
     - Side 0 sends flits 0 and 1, and side 1 holds both while its router stalls.
       Side 0 takes a core reset. At link-up side 1 renumbers, side 0's window is
       open, and its first new flit finds side 1's RX buffer full.
     - core_reset
   * - tx_no_bypass
     - A flit lands, the link comes up, and T3 writes the flit into entry 0 and
       reads entry 0 in the same cycle. The SRAM returns the old word, never
       written, and T4 sends it.
     - workload
   * - tx_s_below_a
     - Flit 0 goes out through the bypass and the partner accepts it. In one
       cycle a rewind to R + 1 = 0 and the delivery report for flit 0 arrive, so
       S = 0 while A = 1.
     - crc_errors
