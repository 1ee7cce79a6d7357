Bombazine-RTM interface
=======================

Bombazine-RTM meets the rest of the chip at the ports of rtm_top: two flit
ports to the mesh router, four TX and four RX stitch channels to the partner
across the stitch line, an AHB-Lite slave on fabric_clk and the scan ports.
The top drives four copies of the channel partition rtm_channel, whose ports
are given at the end. This page is the reference for the testbench, the
router model and the partner model. The protocol behind the ports is in the
Bombazine-RTM specification.

Cycle numbers count rising edges of core_clk, and a signal "in cycle k" is
the value sampled at edge k. Fabric cycles count rising edges of fabric_clk.

Ports of rtm_top
----------------

The "In reset" column gives an output's value while its reset is held, and
for an input whether it is ignored or must keep running. Core outputs reach
their value within three core_clk edges of the first edge at which core_rst_n
is sampled low, and AHB outputs at the first fabric_clk edge at which
ahb_hresetn is sampled low.

.. list-table::
   :header-rows: 1
   :widths: 26 6 6 14 12 36

   * - Port
     - Dir
     - Bits
     - Clock
     - In reset
     - Meaning
   * - core_clk
     - in
     - 1
     - \-
     - running
     - Core clock, 1.0625 GHz, pin at the middle of the inner edge
   * - core_rst_n
     - in
     - 1
     - core_clk
     - \-
     - Core reset, active low, synchronous
   * - flit_in_data[479:0]
     - in
     - 480
     - core_clk
     - ignored
     - Flit payload from the router
   * - flit_in_valid
     - in
     - 1
     - core_clk
     - ignored
     - A flit is presented in this cycle
   * - flit_in_credit
     - out
     - 1
     - core_clk
     - 0
     - One queue entry is returned to the router
   * - flit_out_data[479:0]
     - out
     - 480
     - core_clk
     - not reset
     - Flit payload to the router, qualified by flit_out_valid and held
       between flits
   * - flit_out_valid
     - out
     - 1
     - core_clk
     - 0
     - A flit is delivered in this cycle
   * - flit_out_credit
     - in
     - 1
     - core_clk
     - ignored
     - One router buffer entry is returned to the block
   * - stitch_tx<c>_data[135:0]
     - out
     - 136 each
     - tx_fwd_clk[c]
     - 0
     - Stitch wires of TX channel c (c = 0 to 3)
   * - tx_fwd_clk[3:0]
     - out
     - 4
     - \-
     - running
     - Forwarded clock of TX channel c, the inverted gated core_clk
   * - stitch_rx<c>_data[135:0]
     - in
     - 136 each
     - rx_fwd_clk[c]
     - ignored
     - Stitch wires of RX channel c
   * - rx_fwd_clk[3:0]
     - in
     - 4
     - \-
     - running
     - Forwarded clock of RX channel c, from the partner
   * - fabric_clk
     - in
     - 1
     - \-
     - running
     - AHB-Lite clock, 500 MHz
   * - ahb_hresetn
     - in
     - 1
     - fabric_clk
     - \-
     - AHB reset, active low, synchronous
   * - ahb_hsel
     - in
     - 1
     - fabric_clk
     - ignored
     - Slave select
   * - ahb_haddr[11:0]
     - in
     - 12
     - fabric_clk
     - ignored
     - Byte address, of which bits [11:2] are decoded
   * - ahb_htrans[1:0]
     - in
     - 2
     - fabric_clk
     - ignored
     - Transfer type. Only bit 1 is decoded, so SEQ is taken as NONSEQ.
   * - ahb_hwrite
     - in
     - 1
     - fabric_clk
     - ignored
     - Write when high
   * - ahb_hsize[2:0]
     - in
     - 3
     - fabric_clk
     - ignored
     - Not decoded, every transfer is taken as one aligned word
   * - ahb_hready
     - in
     - 1
     - fabric_clk
     - ignored
     - The address phase is sampled only while it is high
   * - ahb_hwdata[31:0]
     - in
     - 32
     - fabric_clk
     - ignored
     - Write data
   * - ahb_hreadyout
     - out
     - 1
     - fabric_clk
     - 1
     - Low only while a settings write waits for the handshake
   * - ahb_hresp
     - out
     - 1
     - fabric_clk
     - 0
     - Tied to OKAY
   * - ahb_hrdata[31:0]
     - out
     - 32
     - fabric_clk
     - ID value
     - Read data, valid in the data phase of a read
   * - ahb_irq
     - out
     - 1
     - fabric_clk
     - 0
     - Interrupt, level, active high
   * - scan_clk
     - in
     - 1
     - \-
     - \-
     - Scan shift clock, 100 MHz
   * - scan_mode
     - in
     - 1
     - static
     - \-
     - Test mode. scan_clk drives every clock root and every clock gate is
       forced on.
   * - scan_en
     - in
     - 1
     - scan_clk
     - \-
     - Scan shift enable
   * - scan_in[19:0], scan_out[19:0]
     - in, out
     - 20 each
     - scan_clk
     - \-
     - Scan chains 0 to 19

In functional operation you hold scan_mode and scan_en at 0. In the RTL the
scan outputs are driven low, and the chains exist only in the netlists, where
they are stitched after placement. Chains 4c to 4c + 3 run through partition
c, and chains 16 to 19 through the top's own trees.

Router interface
----------------

Both flit directions use credits. A transfer takes one cycle and carries one
flit, and there is no ready signal, so a flit is taken in the cycle in which
it is presented.

flit_in
    The router presents flit_in_valid with flit_in_data only while it holds a
    credit, and spends one credit per flit. The block returns one credit per
    flit_in_credit pulse, one pulse per cycle at most, and the router can
    spend a credit received in cycle k from cycle k + 1 on. The block owns 128
    queue entries, so the router never holds more than 128 credits. The block
    does not check this, and a flit presented without a credit overwrites the
    oldest flit in the queue.

flit_out
    The block asserts flit_out_valid only while it holds a credit of the
    router, and spends one per flit. The router must take every flit it is
    given. It returns one credit per flit_out_credit pulse, one pulse per
    cycle at most. The router decides how many credits it owns, up to 255,
    where the block's count saturates. A credit returned in cycle k can carry
    a flit in cycle k + 3 at the earliest.

Flits that the router presents while the link is down or training enter the
queue and are sent after the link is up.

Stitch wires
------------

TX channel c carries slice c of each flit (flit bits [128c+127:128c]) and RX
channel c delivers slice 3 - c. The partner is this block turned by 180
degrees, so TX channel c of one side faces RX channel 3 - c of the other,
wire k on wire k.

Data is launched on the rising edge of core_clk. tx_fwd_clk is core_clk
inverted, so its rising edge falls in the middle of the bit, and the receiver
captures on the rising edge of rx_fwd_clk. Every data output of a channel
switches within 25 ps of the falling edge of its tx_fwd_clk at the pins. RX
data must be stable from 320 ps before to 320 ps after the rising edge of
rx_fwd_clk at the pins.

During a core reset and while the link is down, the TX wires are low and
tx_fwd_clk runs. In training they carry the rounds of the Bombazine-RTM
specification (Training round), and from the ALIGN phase on they carry
flits. While a channel's clock region is gated for sleep, its tx_fwd_clk
stops high and its wires hold their last value.

core_clk and the partner's clock are mesochronous, with equal mean frequency
and an unknown, wandering phase. A frequency offset is outside the design. The
8-entry receive FIFOs absorb the wander, and a FIFO that runs out of range
raises its flag and takes the link through training.

The four RX channels of a link must arrive less than one cycle (941.2 ps)
apart, wander included. The partner's channels leave within its own block
skew and cross on wires of equal length, so this holds for a mated pair.

Latency
-------

The limits below hold with the block awake, the link up, the router ready,
the window open and the buffers empty.

===================== ======= =================================================================
Path                  Cycles  Counted as
===================== ======= =================================================================
flit_in to stitch_tx  6       presented in cycle k, on stitch_tx<c>_data in cycle k + 6
stitch_rx to flit_out 16      on stitch_rx<c>_data at the rx_fwd_clk edge in core cycle k,
                              flit_out_valid in cycle k + 16 at the latest
===================== ======= =================================================================

A wake from sleep opens all six clock regions within 6 cycles of its cause,
and data flits then wait for the ALIGN phase, which needs the partner awake
as well. A flit that arrives during sleep is never lost. Router back-pressure
on flit_out adds the time the flit waits in the RX buffer. A full window adds
the round trip of the delivery acknowledgment.

Registers
---------

The AHB-Lite slave decodes ahb_haddr[11:2] and takes every transfer as one
aligned 32-bit word. ahb_hsize is not decoded, so a narrower write writes the
whole word from ahb_hwdata, and you must use 32-bit transfers. IDLE and BUSY
transfers are not taken. The slave always answers OKAY, with no wait state
except for a settings write that finds the settings handshake busy.
Unmapped addresses read as zero and ignore writes, and writes to read-only
registers are ignored.

.. list-table::
   :header-rows: 1
   :widths: 8 14 7 12 59

   * - Offset
     - Name
     - Access
     - Reset
     - Fields and side effects
   * - 0x000
     - ID
     - RO
     - 0x52544D01
     - Block identifier.
   * - 0x004
     - CTRL
     - RW
     - 0x00000003
     - [0] link_enable, [1] sleep_enable, [2] retrain, [3] wake. Bits 2 and 3
       act when written with 1 and read as 0. Every write is a setting that
       carries all four bits, so you write link_enable and sleep_enable with
       their current values when you set retrain or wake.
   * - 0x008
     - IDLE_CYCLES
     - RW
     - 0x00000040
     - [15:0] quiescent cycles before a sleep request. Use at least 16. The
       value is not checked. A write is a setting.
   * - 0x00C
     - STATUS
     - RO
     - 0x00000000
     - [2:0] link state, [3] asleep, [7:4] channel failed (bit 4 + c for
       partition c), [11:8] FIFO error (bit 8 + c for RX channel c). Loaded
       from the status snapshot.
   * - 0x010
     - IRQ_STATUS
     - W1C
     - 0x00000000
     - [0] link down, [1] channel failed, [2] FIFO error, [3] link up. Writing
       1 clears a bit. An event that arrives in the cycle of the clear wins,
       and the bit stays set.
   * - 0x014
     - IRQ_ENABLE
     - RW
     - 0x00000000
     - Same bits as IRQ_STATUS.
   * - 0x018
     - CRC_ERRORS
     - RO
     - 0x00000000
     - [15:0] flits received with a bad CRC outside training, saturating at
       0xFFFF. While the link is down after having been up, the lockstep reads
       go on, and every cycle whose slices fail the check counts, about one a
       cycle. A read does not clear it.
   * - 0x01C
     - REWINDS
     - RO
     - 0x00000000
     - [15:0] rewinds, [31:16] retrains (every training started while the link
       was not down), each saturating at 0xFFFF. A read does not clear it.
   * - 0x020
     - WAKE_LOG
     - RO
     - 0x00000000
     - Cycle in which each region's gate opened in the last wake, counted from
       the TX flit path: [2:0] TX flit path, [5:3] channel 0, [8:6] channel 1,
       [11:9] channel 2, [14:12] channel 3, [17:15] RX flit path. [31] valid
       is cleared when a wake starts and set when it ends.
   * - 0x030
     - MAP_INDEX
     - RW
     - 0x00000000
     - [1:0] RX channel, [4:2] word. Selects the word of MAP_DATA and
       MASK_DATA. Not a setting, so a write never waits.
   * - 0x034
     - MAP_DATA
     - RW
     - 0x00000000
     - Forced-bad wires of the RX channel and word in MAP_INDEX. Word w holds
       mask bits [32w+31:32w], and word 4 holds bits [135:128] in [7:0]. A
       write to words 0 to 4 is a setting. Words 5 to 7 read as zero and
       ignore writes.
   * - 0x038
     - MASK_DATA
     - RO
     - 0x00000000
     - Bad-wire mask found by the last training of the RX channel and word in
       MAP_INDEX, forced wires included, in the layout of MAP_DATA.
   * - 0x040
     - COUNT_INDEX
     - RW
     - 0x00000000
     - [1:0] RX channel, [15:8] wire. Not a setting, so a write never waits.
   * - 0x044
     - COUNT_DATA
     - RO
     - 0x00000000
     - [7:0] PRBS error count of that wire in the last training, 0 for a wire
       above 135.

======= ============ =================================================================
STATUS  Link state   Meaning
======= ============ =================================================================
0       down         link_enable is clear, or a core reset has not yet been followed
                     by the settings replay
1       training     training rounds and lane map exchange
2       align        ALIGN phase, after training or after a wake
3       active       data flits may be sent and accepted
4       sleep entry  from the sleep request or answer until every region is gated, or
                     until training starts after a failed entry
5       asleep       every region gated
6       wake         regions opening one per cycle, until the ALIGN phase starts
======= ============ =================================================================

STATUS[7:4] bit c is set when RX channel c or TX channel c, both in
partition c, has more than 8 bad wires, or when the RX training of channel c
has not finished long after that of the first RX channel (Bombazine-RTM
specification, Lane map exchange). It clears when the next training starts,
or earlier in the training when a later result for the channel passes.
STATUS[11:8] shows the FIFO flags of the RX channels that started the current
training, or were raised since, until the link is up again.

=== ================ ==========================================================================
Bit Interrupt        Raised when
=== ================ ==========================================================================
0   link down        the link leaves the active state, or the ALIGN phase of a wake, for
                     training or because link_enable was cleared
1   channel failed   a bit of STATUS[7:4] rises
2   FIFO error       a bit of STATUS[11:8] rises
3   link up          the link goes active at the end of a training (not at the end of a wake)
=== ================ ==========================================================================

Events reach IRQ_STATUS with the next status snapshot. ahb_irq is a register
that follows (IRQ_STATUS & IRQ_ENABLE) != 0 one fabric cycle later.

Settings and status
~~~~~~~~~~~~~~~~~~~

CTRL, IDLE_CYCLES and MAP_DATA words 0 to 4 are settings. The register is
written at once and reads back the new value. Each write also sends the
register and its data to the core domain by a request and acknowledge
handshake, one message at a time, and the core domain holds the applied copy
that the link uses. A settings write that finds the previous message still in
flight waits, with ahb_hreadyout low, until the core side has taken it. The
applied copy of the MAP_DATA words is clocked with the RX flit path, so a
MAP_DATA message is taken only while that path runs. If the side sleeps, the
message wakes it as a CTRL.wake write does.

STATUS, CRC_ERRORS, REWINDS, WAKE_LOG, MASK_DATA, COUNT_DATA and the events
of IRQ_STATUS are loaded from snapshots of the core domain. A second
handshake takes a snapshot and asks for the next one as soon as the last is
answered, whenever both clocks run and neither domain is held in reset, so a
read returns a value at most about 15 fabric cycles old. MAP_INDEX and
COUNT_INDEX travel with each snapshot request. MASK_DATA therefore follows a
MAP_INDEX write from the second snapshot after it, and COUNT_DATA follows a
COUNT_INDEX write from the third, because the partition selects the wire's
count first. You should wait 24 fabric cycles after writing either index
before you read the data, as the testbench does.

CRC_ERRORS and REWINDS are counted on the fabric side from the counts that
cross with each snapshot, so an AHB reset clears them and a core reset does
not.

Resets
------

core_rst_n resets the core_clk domain and the partitions, and ahb_hresetn
resets the fabric_clk registers. Both are synchronous. Each is timed like
the other inputs of its clock (Bombazine-RTM specification, Port budgets),
and the clock must run while the reset is held. Hold core_rst_n low for at
least 2 core_clk cycles. A core reset also needs each rx_fwd_clk running,
because the receive side of every partition follows it through a
synchronizer on that clock. All registers use synchronous reset.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Item
     - core_rst_n alone
     - ahb_hresetn alone
     - Both
   * - Link
     - Goes down. It trains with the partner once the settings replay has
       ended, and the partner sees a link failure.
     - Keeps running on the settings already applied.
     - Goes down and trains after the replay.
   * - TX queue, RX buffer, sequence numbers
     - Cleared, and the side is fresh until its next link-up.
     - Kept
     - Cleared
   * - Router's end of both flit ports
     - Must be reset with the block, so the router holds no flit_in credit and
       the block holds no flit_out credit.
     - Kept
     - Reset
   * - Partitions (lane maps, masks, FIFOs, error counts)
     - Cleared
     - Kept
     - Cleared
   * - Applied settings in the core domain
     - Defaults, then the register values from the replay
     - Kept
     - Defaults, then the reset values from the replay
   * - CTRL, IDLE_CYCLES, IRQ_ENABLE, MAP_INDEX, MAP_DATA, COUNT_INDEX
     - Kept
     - Reset values
     - Reset values
   * - IRQ_STATUS, ahb_irq
     - Kept, and no link-down interrupt is raised. Events not yet taken by a
       snapshot are lost.
     - Cleared
     - Cleared
   * - CRC_ERRORS, REWINDS
     - Kept. Counts not yet taken by a snapshot are lost.
     - Cleared
     - Cleared
   * - STATUS, WAKE_LOG, MASK_DATA, COUNT_DATA
     - The last snapshot during the reset, then link down and the others
       zero until the next training fills them
     - Zero until the second snapshot answered at or after fabric edge 0
     - Zero
   * - Settings message in flight
     - Taken after the reset
     - Kept until the core side has taken it
     - Dropped

After core_rst_n
~~~~~~~~~~~~~~~~

Let edge 0 be the first edge at which core_rst_n is sampled high. The reset
passes a pipeline of 3 registers, and then:

* flit_in_credit is low up to and including cycle 3 and pulses in cycles 4
  to 131, once for each of the 128 queue entries.
* flit_out_credit pulses count from cycle 3 on. Pulses in cycles 0 to 2 are
  lost, so the router must send none there.
* flit_in_valid may be asserted from cycle 5 on, after the first credit.
* flit_out_valid stays low until the link is up.

Register accesses are taken during a core reset. No snapshot is taken while
the core domain is in reset, so STATUS reads the last snapshot from before
it. The first settings write completes without a wait state when no message
is in flight, and the next one waits until the core side has left reset and
taken the first. A CTRL.retrain or CTRL.wake that reaches the core side
before the replay has ended is dropped.

After the reset the next snapshot shows the fabric side that the core domain
has lost its settings, and the fabric side sends every setting again: the
enable bits of CTRL, IDLE_CYCLES and the 20 MAP_DATA words. Bus writes go
ahead of the replay's messages, and the replay sends the register values of
the moment. Training starts only after the replay has ended, and it needs the
receive side of every partition out of reset. The link-up interrupt follows
when the link is up again.

After ahb_hresetn
~~~~~~~~~~~~~~~~~

ahb_hresetn has no release synchronizer. Let fabric edge 0 be the first edge
at which it is sampled high. A transfer whose address phase is sampled at
edge 0 is taken, so you can start the first transfer in the cycle in which
you release the reset. From the first edge at which ahb_hresetn is sampled
low until edge 0, ahb_hreadyout is high and no transfer is taken, so a write
made in that time is lost.

A settings write soon after the reset can still wait, because a message from
before the reset stays in flight until the core side has taken it. The first
snapshot answered after the reset is dropped, since its counts may have been
added before the reset, so the status registers read zero from the first edge
that samples ahb_hresetn low until the second snapshot answered at or after
edge 0.

The link keeps the settings applied before the reset, while CTRL,
IDLE_CYCLES and MAP_DATA read their reset values. A later core reset would
replay those values, so you should write every setting again after an AHB
reset.

Both resets
~~~~~~~~~~~

Asserted together, the two resets clear everything that either clears alone.
Once the core side sees the AHB reset during its own reset, which takes one
fabric cycle and two core cycles, it acknowledges settings messages without
applying them, so a message in flight is dropped. The replay after the
release sends the reset values. The first flit, credit and AHB transfer are
allowed in the cycles given for each reset alone.

Channel reset
~~~~~~~~~~~~~

At the start of every training the training unit holds all four partitions
in reset for 8 cycles, as core_rst_n does. The receive side of each partition
follows through a synchronizer on rx_fwd_clk and reports back (sts_rx_ready).
Each partition holds its receive side in reset until it has seen it there, so
a channel reset that ends while rx_fwd_clk is stopped takes effect when the
clock runs again. The receive FIFO's read side stays in reset until then as
well, so both halves of the FIFO start empty. Training waits for every
receive side, so a partner whose
forwarded clock is stopped keeps the link in training until the clock runs.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - flit_in_valid and flit_in_credit in one cycle
     - The two are independent, and the order is free. The credit can be
       spent from the next cycle.
   * - flit_out_valid and flit_out_credit in one cycle
     - Both count, and the block's credit count stays the same. The order is
       free.
   * - flit_out_credit while the RX flit path sleeps
     - The count is in ungated logic, so the credit is kept.
   * - flit_in_valid while the block sleeps
     - The ungated landing register catches the flit. The TX flit path wakes
       first and takes the flit on the next edge.
   * - A flit enters the queue while a replay reads the queue
     - The entry written is never the entry read in that cycle. A flit that
       enters with no unsent entry ahead of it goes out through the bypass
       register. The SRAM model returns the old word on a read and a write to
       one address in one cycle.
   * - A delivery report frees an entry that is being read for a replay
     - The read completes and the flit is sent again. The partner drops it as
       a duplicate.
   * - Rewind while an SRAM read is in flight
     - The word read leaves with its own sequence number and is dropped by the
       partner. Sending resumes at the rewind point.
   * - RX buffer entry read and written in one cycle
     - Cannot happen while the partner keeps its window of 64 flits, because
       the write address equals the read address only when 64 flits are
       stored. The SRAM model returns the old word.
   * - CRC error on a flit that carries an acknowledgment
     - The acknowledgment is lost with the flit. Later ones are cumulative.
   * - Settings write while a settings message is in flight
     - ahb_hreadyout is low until the core side has taken the previous
       message. A bus write also goes ahead of a replay in progress.
   * - A new event and a write of 1 to its IRQ_STATUS bit in one cycle
     - The event wins, and the bit stays set.
   * - A read of a status register in the cycle in which a snapshot loads
     - The read returns the value from before the load.
   * - A write to CTRL, IDLE_CYCLES or MAP_DATA followed by a read of it
     - The read returns the new value at once, whether or not the core side
       has applied it.
   * - MAP_DATA write during training
     - The core-domain forced mask takes it at once. It acts from the next
       mask that a partition computes, so a partition already past its mask
       step keeps the old mask until the next training.
   * - MAP_DATA write while the side sleeps
     - The write completes with no wait state. The core side holds the
       message, wakes the side as a CTRL.wake write does, and takes the
       message once the RX flit path is awake. A settings write that follows
       waits until then.
   * - Register access during a core reset
     - Taken. STATUS reads the last snapshot from before the reset, and a
       second settings write waits until the core side takes the first.
   * - Register access during an AHB reset
     - Not taken. ahb_hreadyout is high and nothing is written.
   * - A flit, a CTRL.wake write or a cleared CTRL.sleep_enable while the
       side asks for sleep
     - The side withdraws its request and stays awake. A partner that has
       already answered waits, and idle entry goes on only if the side asks
       again and takes the partner's SLEEP_ACK. Otherwise the partner's limit
       of 1024 cycles without progress takes the link through training.
   * - A wake cause from SLEEP_ACK on, sent or received
     - The cause is held, and tx_hold keeps data flits back. The side
       completes its sleep entry and wakes in the cycle after it has gated.
   * - Partner activity within 64 cycles of falling asleep
     - Ignored. Activity counts as a wake request only after 64 cycles
       asleep.
   * - SLEEP_REQ from both sides at once
     - Each side, if quiescent, answers the other's request with SLEEP_ACK
       and sends SLEEP_ACK, never SLEEP_REQ, in its control flits from then
       on. On the other's SLEEP_ACK each arms nothing, sends SLEEP_DONE
       once, drops fifo_run and reads its FIFOs empty, then flushes and
       gates. A SLEEP_REQ that arrives after the partner's SLEEP_ACK takes
       the link through training.
   * - SLEEP_REQ from the partner while this side is not quiescent
     - Ignored. The partner keeps asking until it receives SLEEP_ACK or
       withdraws the request, and this side answers once it is quiescent while
       the requests still arrive.
   * - CTRL.retrain during training or the ALIGN phase
     - Training starts again from its beginning, with the 8-cycle channel
       reset, and REWINDS[31:16] counts it. No link-down interrupt is raised,
       except in the ALIGN phase of a wake.
   * - CTRL.retrain or a cleared link_enable during sleep entry, sleep or
       wake
     - Held until the wake has ended, and then acted on. Neither is a wake cause, so set CTRL.wake in the same write
       if the side is to wake for it.
   * - A cleared link_enable that reaches the core side in the cycle in which
       a sleep request starts
     - The link goes down and the request is withdrawn. STATUS can show sleep
       entry for one snapshot before down.
   * - CTRL.retrain while the link is down
     - Ignored.
   * - CTRL.wake while the side is awake and not asking for sleep
     - No effect.

Ports of rtm_channel
--------------------

rtm_channel has one parameter, DESKEW_DEPTH (2), the number of deskew taps
per wire. The top drives core_rst_n of partition c with its core reset after
the pipeline, or with the channel reset from training. A partition's
core_rst_n also resets its receive side through two flip-flops on
rx_fwd_clk, so outputs marked "rx reset" take their reset value only while
rx_fwd_clk runs. The gate enable register beside the partition's clock gate
resets to on, so the gated registers see the reset too.

.. list-table::
   :header-rows: 1
   :widths: 25 6 6 17 11 35

   * - Port
     - Dir
     - Bits
     - Clock
     - In reset
     - Meaning
   * - stitch_tx_data[135:0]
     - out
     - 136
     - tx_fwd_clk
     - 0
     - Stitch wires, straight from the launch registers (T6)
   * - tx_fwd_clk
     - out
     - 1
     - \-
     - running
     - Forwarded clock, the inverted gated core_clk. High while the region is
       gated.
   * - stitch_rx_data[135:0]
     - in
     - 136
     - rx_fwd_clk
     - ignored
     - Stitch wires into the capture registers
   * - rx_fwd_clk
     - in
     - 1
     - \-
     - running
     - Partner's forwarded clock
   * - core_clk
     - in
     - 1
     - \-
     - running
     - Core clock, scan_clk in shift mode
   * - core_rst_n
     - in
     - 1
     - core_clk
     - \-
     - Synchronous reset, active low (core or channel reset)
   * - gate_enable
     - in
     - 1
     - core_clk
     - ignored
     - Regional gate enable, retimed in the partition, so the gate follows it
       one edge later
   * - tx_slice_data[127:0]
     - in
     - 128
     - core_clk
     - ignored
     - Slice from the flit register (T4)
   * - cfg_tx_mode[1:0]
     - in
     - 2
     - core_clk
     - ignored
     - 0 data, 1 broadcast, 2 PRBS. Registered, and data after reset.
   * - cfg_tx_broadcast
     - in
     - 1
     - core_clk
     - ignored
     - Bit sent on every wire in broadcast mode
   * - cfg_map_shift, cfg_map_bit
     - in
     - 1 each
     - core_clk
     - ignored
     - Shift one mask bit into the TX lane map, wire 0 first
   * - cfg_map_start
     - in
     - 1
     - core_clk
     - ignored
     - Clear the lane map's bad-wire count before a load
   * - cfg_force_bad[135:0]
     - in
     - 136
     - core_clk, quasi-static
     - ignored
     - Forced-bad wires, read by the RX training engine at its mask step
   * - cfg_count_index[7:0]
     - in
     - 8
     - core_clk, quasi-static
     - ignored
     - Wire whose error count is reported
   * - fifo_run
     - in
     - 1
     - core_clk
     - ignored
     - Let the write side write (level, synchronized into rx_fwd_clk)
   * - fifo_stop_arm
     - in
     - 1
     - core_clk
     - ignored
     - Arm the SLEEP_DONE stop (level, synchronized into rx_fwd_clk for the
       write side)
   * - fifo_rd_en
     - in
     - 1
     - core_clk
     - ignored
     - Pop one entry
   * - rx_slice_data[127:0]
     - out
     - 128
     - core_clk
     - not reset
     - Entry popped in the previous cycle, held until the next pop
   * - fifo_level[3:0]
     - out
     - 4
     - core_clk
     - 0
     - Entries seen by the read side, registered, one cycle behind the
       pointers
   * - fifo_overflow
     - out
     - 1
     - core_clk
     - 0
     - Write side wrote into a full FIFO, sticky until reset
   * - fifo_underflow
     - out
     - 1
     - core_clk
     - 0
     - Read side popped an empty FIFO, sticky until reset
   * - sts_rx_ready
     - out
     - 1
     - core_clk
     - 0
     - The rx_fwd_clk domain has been seen in reset and out of it
   * - sts_train_done
     - out
     - 1
     - core_clk
     - 0
     - RX training engine has its mask
   * - sts_bad_mask[135:0]
     - out
     - 136
     - rx_fwd_clk, quasi-static
     - 0 (rx reset)
     - Bad-wire mask, stable while sts_train_done is high
   * - sts_bad_count[7:0]
     - out
     - 8
     - rx_fwd_clk, quasi-static
     - 0 (rx reset)
     - Number of bad wires
   * - sts_error_count[7:0]
     - out
     - 8
     - rx_fwd_clk, quasi-static
     - 0 (rx reset)
     - Error count of wire cfg_count_index, 0 for an index above 135
   * - wake_request
     - out
     - 1
     - core_clk
     - 0
     - Partner's forwarded clock is running (ungated)
   * - scan_en, scan_mode
     - in
     - 1 each
     - scan_clk, static
     - \-
     - Scan shift enable and test mode
   * - scan_in[3:0], scan_out[3:0]
     - in, out
     - 4 each
     - scan_clk
     - \-
     - Chains 4c to 4c + 3, low in the RTL
