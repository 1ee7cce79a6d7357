Bombazine-RTM interface
=======================

This page gives what is seen at the ports and registers of rtm_top. It is
the reference for the testbench, the router model and the partner model.
Cycle numbers count rising edges of core_clk. A signal "in cycle k" is the
value sampled at edge k.

Ports of rtm_top
----------------

============================== ====== ========= ======================================================
Port                           Dir    Clock     Meaning
============================== ====== ========= ======================================================
core_clk                       in     \-        1.0625 GHz core clock, mid inner edge
core_rst_n                     in     core_clk  Core reset, active low, released synchronously
flit_in_data[479:0]            in     core_clk  Flit payload from the router
flit_in_valid                  in     core_clk  One flit is presented in this cycle
flit_in_credit                 out    core_clk  One queue entry returned to the router
flit_out_data[479:0]           out    core_clk  Flit payload to the router
flit_out_valid                 out    core_clk  One flit is delivered in this cycle
flit_out_credit                in     core_clk  One router buffer entry returned to the block
stitch_tx<c>_data[135:0]       out    tx_fwd    Stitch wires of TX channel c (c = 0 to 3)
tx_fwd_clk[3:0]                out    \-        Forwarded clock of TX channel c, inverted core_clk
stitch_rx<c>_data[135:0]       in     rx_fwd    Stitch wires of RX channel c
rx_fwd_clk[3:0]                in     \-        Forwarded clock of RX channel c from the partner
fabric_clk                     in     \-        500 MHz AHB-Lite clock
ahb_hresetn                    in     fabric    AHB reset, active low, released synchronously
ahb_hsel, ahb_haddr[11:0]      in     fabric    AHB-Lite address phase
ahb_htrans[1:0], ahb_hwrite    in     fabric    AHB-Lite address phase
ahb_hsize[2:0], ahb_hready     in     fabric    AHB-Lite address phase
ahb_hwdata[31:0]               in     fabric    AHB-Lite write data
ahb_hreadyout, ahb_hresp       out    fabric    AHB-Lite response
ahb_hrdata[31:0]               out    fabric    AHB-Lite read data
ahb_irq                        out    fabric    Interrupt, level, active high
scan_clk                       in     \-        100 MHz scan shift clock
scan_en, scan_mode             in     scan_clk  Scan shift enable and test mode
scan_in[19:0], scan_out[19:0]  in/out scan_clk  Scan chains 0 to 19
============================== ====== ========= ======================================================

In functional operation scan_mode and scan_en are 0. The scan outputs are
driven low until chains are stitched.

Router interface
----------------

Both flit directions use credits. A transfer takes one cycle and carries one
flit.

flit_in
    The router presents flit_in_valid with flit_in_data only while it holds a
    credit, and spends one credit per flit. The block returns one credit per
    flit_in_credit pulse, one pulse per cycle at most. The block owns 128
    entries, so the router never holds more than 128 credits.

flit_out
    The block asserts flit_out_valid only while it holds a router credit, and
    spends one per flit. The router returns one credit per flit_out_credit
    pulse. The router decides how many credits it owns. The block counts up
    to 255.

Reset
-----

core_rst_n
    core_rst_n is asserted asynchronously and released synchronously. It also
    resets the router's end of both flit ports, so after reset the router holds
    no flit_in credit and the block holds no flit_out credit. Inside the block
    core_rst_n passes a pipeline of 3 registers.

    Let edge 0 be the first edge at which core_rst_n is sampled high. Then:

    * flit_in_credit is low up to and including cycle 3 and pulses in cycles 4
      to 131, once for each of the 128 queue entries.
    * flit_out_credit pulses count from cycle 3 on. Pulses in cycles 0 to 2
      are lost, and the router model sends none there.
    * flit_in_valid may be asserted from cycle 5 on, after the first credit.
    * flit_out_valid is low until the link is up.

    A core reset alone takes the link down. The partner sees it as a link
    failure and retrains. The AHB registers keep their values. The copy of
    the settings in the core domain returns to its defaults, the fabric side
    sees the reset through the status handshake and sends every setting
    again, and training starts only once that replay has ended (see
    `Settings`_).

ahb_hresetn
    ahb_hresetn is asserted asynchronously and released synchronously, as
    AMBA requires. It has no release synchronizer, so a transfer whose address
    phase is in the first cycle after ahb_hresetn is sampled high is taken.
    While ahb_hresetn is low, ahb_hreadyout is high and no transfer is taken.
    An AHB reset alone returns the registers to their defaults and leaves the
    link running on the settings already applied in the core domain. A
    settings handshake in flight keeps its request and data until the core
    side has taken them.

Channel reset
    The training unit holds a channel's partition in reset for 8 cycles at the
    start of each training. The rx_fwd_clk domain of the partition follows
    through a synchronizer and reports completion back. Training waits for it,
    so a partner whose forwarded clock is stopped keeps the channel down.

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
as well. A flit that arrives during sleep is never lost. Router back-pressure on flit_out adds
the time the flit waits in the RX buffer. A full window adds the round trip
of the delivery acknowledgment.

Stitch wires
------------

TX channel c carries slice c of each flit (flit bits [128c+127:128c]) and RX
channel c delivers slice 3 - c. The partner is this block turned 180 degrees,
so TX channel c of one side faces RX channel 3 - c of the other.

Data is launched on the rising edge of core_clk. tx_fwd_clk is core_clk
inverted, so its rising edge is in the middle of the bit. The receiver
captures on the rising edge of rx_fwd_clk. All 137 outputs of a channel
reach their ports within 50 ps of one another. RX data is stable from 320 ps
before to 320 ps after the rising edge of rx_fwd_clk at the pins.

core_clk and the partner's clock are mesochronous: equal mean frequency with
an unknown, wandering phase. A frequency offset is outside the design. The
8-entry receive FIFOs absorb the wander, and a FIFO that runs out of range
raises its flag and takes the link through training.

Requests that meet
------------------

============================================ =============================================================
Case                                         Outcome
============================================ =============================================================
A flit enters the queue while a replay reads The entry written is never the entry read in that cycle. A
the queue                                    flit that enters with no unsent entry ahead of it goes out
                                             through the bypass register. The SRAM model returns the old
                                             word on a read and write to one address in one cycle.
Delivery ACK frees an entry that is being    The read completes and the flit is sent again. The partner
read for a replay                            drops it as a duplicate.
Rewind while an SRAM read is in flight       The read word leaves with its own sequence number and is
                                             dropped by the partner. Sending resumes at the rewind point.
RX buffer entry read and written in one      Cannot happen: the 64-flit window keeps the writer one full
cycle                                        round trip behind the reader. The model returns the old word.
Lane-map (MAP_DATA) write during training    Taken at once into the core-domain forced mask. It acts from
                                             the next mask that training computes. A training already past
                                             its mask step keeps the old mask.
MAP_DATA write while the side sleeps         The write completes with no wait state. The core side holds
                                             the message until the RX flit path runs, wakes the side as a
                                             CTRL.wake write does, and takes it once the RX flit path is
                                             awake. A settings write that follows waits (HREADYOUT low)
                                             until then.
flit_out_credit pulse while the RX flit path The count is in ungated logic, so the credit is kept.
sleeps
flit_in_valid while the block sleeps         Caught by the ungated landing register. The TX flit path
                                             wakes first and takes the flit on the next edge.
Register access during a core reset          Taken. Status reads return the last snapshot; a settings
                                             write waits (HREADYOUT low) until the core side takes it.
Register access during an AHB reset          Not taken: HREADYOUT is high and nothing is written.
Settings write while a handshake is busy     HREADYOUT is low until the previous handshake completes.
CRC error on a flit carrying an ACK          The ACK is lost with the flit. Later ACKs are cumulative.
============================================ =============================================================

Registers
---------

The AHB-Lite slave decodes ahb_haddr[11:2]. Transfers are 32 bits. The slave
answers with zero wait states except for a settings write while a handshake
is busy. It always answers OKAY. Unmapped addresses read as zero and ignore
writes.

========= ================ ====== ============ =========================================================
Offset    Name             Access Reset        Fields
========= ================ ====== ============ =========================================================
0x000     ID               RO     0x52544D01   Block identifier
0x004     CTRL             RW     0x00000003   [0] link_enable, [1] sleep_enable, [2] retrain (write 1,
                                               reads 0), [3] wake (write 1, reads 0)
0x008     IDLE_CYCLES      RW     0x00000040   [15:0] idle cycles before a sleep request, at least 16
0x00C     STATUS           RO     0            [2:0] link state, [3] asleep, [7:4] channel failed,
                                               [11:8] FIFO error seen since the last training
0x010     IRQ_STATUS       W1C    0            [0] link down, [1] channel failed, [2] FIFO error,
                                               [3] link up
0x014     IRQ_ENABLE       RW     0            Same bits as IRQ_STATUS
0x018     CRC_ERRORS       RO     0            [15:0] flits received with a bad CRC, saturating
0x01C     REWINDS          RO     0            [15:0] rewinds, [31:16] retrains, saturating
0x020     WAKE_LOG         RO     0            Cycle in which each region's gate opened in the last wake,
                                               relative to the TX flit path: [2:0] TX flit path, [5:3] channel 0,
                                               [8:6] channel 1, [11:9] channel 2, [14:12] channel 3,
                                               [17:15] RX flit path, [31] valid
0x030     MAP_INDEX        RW     0            [1:0] channel, [4:2] word (0 to 4)
0x034     MAP_DATA         RW     0            Forced-bad wires of (channel, word): mask bits
                                               [32w+31:32w]; word 4 holds bits [135:128] in [7:0]
0x038     MASK_DATA        RO     0            Bad-wire mask found by the last training, same layout
0x040     COUNT_INDEX      RW     0            [1:0] channel, [15:8] wire (0 to 135)
0x044     COUNT_DATA       RO     0            [7:0] PRBS error count of that wire in the last training
========= ================ ====== ============ =========================================================

ahb_irq is high while (IRQ_STATUS & IRQ_ENABLE) is not zero.

The link states in STATUS[2:0] are: 0 down, 1 training, 2 align, 3 active,
4 sleep entry, 5 asleep, 6 wake.

Settings
~~~~~~~~

CTRL, IDLE_CYCLES and MAP_DATA are settings. Each write sends its register
and data to the core domain by a request and acknowledge handshake, one at a
time. The core domain holds the applied copy. The copy of the MAP_DATA words
is clocked with the RX flit path, so a MAP_DATA message is taken only while
that path runs. If the side sleeps, the message waits and wakes the side, and
the next settings write waits until it has been taken. Status registers are shadows,
refreshed from the core domain by a second handshake that runs whenever the
fabric clock runs, so a read returns a value at most about 15 fabric cycles
old. MAP_INDEX and COUNT_INDEX travel with each status request rather than as
settings, so writing them never waits, and COUNT_DATA and MASK_DATA follow
them with the same delay. The channel in MAP_INDEX, COUNT_INDEX and STATUS
channel failed (bit 4 + c) is the RX channel. CRC_ERRORS and REWINDS are
counted on the fabric side from counts that cross with each snapshot, so an
AHB reset clears them and a core reset does not.
