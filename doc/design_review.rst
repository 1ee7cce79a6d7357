Bombazine-RTM design review
===========================

The plan was reviewed against the requirements before any design work, by
working concrete cases through it and recomputing its budgets. Every fault below
came with a failing case. Rows R1 to R13 are the faults of that review, and rows
L1 to L6 are cases found later against the plan. The fix is given as the
Bombazine-RTM specification now has it. Model runs are those of ``make -C model``
(see Bombazine-RTM protocol models), and testbench runs are named by their
``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Flits arrive on consecutive edges while the block sleeps. The one-deep
       landing register is overwritten before the TX flit path is clocked, and
       the lost flits have no number to replay. flit_out credits that arrive
       while the RX path sleeps are lost too.
     - high
     - The flit_in_valid register opens the TX flit-path gate for the next edge,
       and the TX path wakes first. The flit_out credit count is ungated, and
       every credit must be home before SLEEP_REQ.
     - sleep_wake
   * - R2
     - Under router back-pressure the window is closed and only IDLE flits flow.
       One arrives damaged, the receiver's NAK episode replaces every delivery
       report, the window never reopens and the link stalls for good.
     - high
     - No episode. One flit in four carries the receive report R, the others
       the delivery report D, and the sender rewinds only when R has stood
       still for 64 cycles short of S.
     - link_old_r2 (fails), link; backpressure
   * - R3
     - The side that answered SLEEP_ACK gates its readers after its own flush
       while the partner still writes 14 to 20 entries into its 8-entry FIFOs,
       and the partner's FIFOs underflow. The link retrains and wakes at once.
     - high
     - SLEEP_DONE ends the stream on every channel, an armed write side stops
       after it, a side gates a channel only after reading SLEEP_DONE there,
       and the FIFO flags are masked from SLEEP_ACK until the next alignment.
     - link_old_r3 (fails), link; sleep_wake
   * - R4
     - A partner-started wake writes the FIFO every cycle while the reader
       starts 6 to 14 cycles later, so every such wake overflows and retrains.
     - high
     - The write side stays off until the channel's core side is awake
       (fifo_run). An activity detector starts the wake, and the link passes
       the ALIGN phase without training.
     - link_old_r4 (fails), link; sleep_wake
   * - R5
     - Lockstep reads start with one entry in the last channel, and one late
       synchronizer sample under wander underflows it.
     - medium
     - Lockstep reads start at 3 entries in the last channel. The RX latency is
       15 cycles at the worst phase, against 16.
     - wander
   * - R6
     - stitch_tx is timed through two partition arcs without common-path
       credit. Uncertainty and derates use more than the ±25 ps window.
     - high
     - tx_fwd_clk has 1 ps of uncertainty. Each arc stays within about 200 ps
       and within 5 ps of the others, with a short launch branch, fast launch
       cells and views without set_driving_cell.
     - signoff timing of rtm_top, stitch_tx in both corners
   * - R7
     - The receive logic holds most of the partition's flip-flops and packs the
       east half to about 70%.
     - medium
     - FIFO storage, error counters and slice registers run along the inner
       edge under both halves.
     - CI floorplan check, density of each half
   * - R8
     - A partition width of 126 um puts the mirrored RX pins half a track off,
       and so do the channels and the die.
     - medium
     - Partition and channel widths are odd multiples of 0.024 um and origins
       lie on the 0.048 um grid.
     - pin mating script, CI floorplan check
   * - R9
     - A core reset alone in mid-traffic leaves the router holding credits for
       a queue that was emptied, and credit pulses during the release are lost.
     - medium
     - core_rst_n also resets the router's end, and the first credit cycles
       after its 3-register pipeline are stated.
     - core_reset
   * - R10
     - The first AHB transfer after ahb_hresetn rises is dropped by a release
       synchronizer, with an OKAY.
     - medium
     - ahb_hresetn is released synchronously with no synchronizer, so that
       transfer is taken.
     - ahb_reset
   * - R11
     - A wire sticks after training, every flit and replay fails its CRC, and
       the sender rewinds for ever without a report.
     - medium
     - Four rewinds without progress retrain the link, which keeps its sequence
       state. A ninth bad wire fails the channel.
     - stuck_after_training, sparing
   * - R12
     - An AHB reset during a settings handshake clears the request while the
       core side samples it, so the link takes the defaults.
     - medium
     - A handshake in flight keeps its request and data until the core side has
       taken them.
     - ahb_reset
   * - R13
     - A 100 ppm offset between the two PLLs drives an 8-entry FIFO out of range
       within tens of microseconds.
     - medium
     - None. The PLLs share the die's reference, so the clocks are
       mesochronous. A FIFO out of range raises its flag and retrains.
     - wander, with no offset
   * - L1
     - Long router back-pressure stops the NAK reports, so a healthy link
       counts rewinds and retrains.
     - medium
     - The receive report goes in one flit of four, and a rewind needs a
       stalled R with R + 1 differing from S.
     - link; backpressure
   * - L2
     - After a core reset on one side, the two sides resume with different
       sequence numbers.
     - high
     - ALIGN flits carry a fresh flag, a side renumbers E and D from the
       partner's ALIGN fields at link-up, and acknowledgments in ALIGN flits
       are ignored.
     - link_reset, link_align_acks (fails); core_reset, partner_reset. The
       fresh rule as written still fails in link_fresh_flag and
       link_old_buffer.
   * - L3
     - A side falls asleep after its partner has already restarted, sees no
       clock stop and never wakes.
     - high
     - Activity after 64 cycles asleep wakes the side, whether or not a stop
       was seen.
     - link; sleep_wake
   * - L4
     - Payload that looks like SLEEP_DONE stops an armed FIFO.
     - medium
     - Detection is armed only from SLEEP_ACK on, and SLEEP_DONE is sent only
       once the partner is armed.
     - sleep_wake
   * - L5
     - ALIGN flits look alike, so channels can start lockstep reads on
       different flits.
     - high
     - Every slice carries the ALIGN count, and the aligner matches it across
       channels.
     - deskew, wander
   * - L6
     - Scan capture between clock trees is timed in neither mode.
     - medium
     - Open. It is to be handled in the shift-mode constraints.
     - none yet
