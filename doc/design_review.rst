Bombazine-RTM design review
===========================

The plan was reviewed against the requirements before any design work, by
working concrete cases through it and recomputing its budgets. Every fault below
came with a failing case. Rows R1 to R13 are the faults of that review, and rows
L1 to L6 are cases found later against the plan. The fix is given as the
Bombazine-RTM specification now has it. Model runs are those of ``make -C model``
(see Bombazine-RTM protocol models), and testbench runs are named by their
``+test`` argument.

At RTL freeze the outline was set again, as a 6:1 strip of about 654.6 x
109.1 um with partitions of about 152.2 x 56.2 um (built as 152.184 x 53.46
um, so that the core is 52% full after placement), and it was reviewed against
the measured figures of the routed runs build/rtm_channel/r4e (commit 51aeb25)
and build/rtm_top/t5 (commit 75fb89a), read with ``make measure-clocks RUN=t5
CHANNEL_RUN=r4e`` and the sign-off of both. Rows F1 to F5 are the findings of
that review. Their fixes were built in runs p2 (partition) and t6 (top),
and the figures of those runs are in the run record of the 6:1 outline.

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
     - SLEEP_DONE ends the stream on every channel. A requester's armed
       write side stops after it, and the requester gates a channel only after
       reading SLEEP_DONE there. An answering side drops fifo_run and gates a
       channel once it has read its FIFO empty. The FIFO flags are masked from
       SLEEP_ACK until the next alignment.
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
     - Payload that looks like SLEEP_DONE stops an armed FIFO. A side that
       has answered SLEEP_ACK still receives data flits when the requester
       gives up on a flit from its router before the answer arrives.
     - medium
     - Only a requester that has received SLEEP_ACK arms its detectors, and
       it sends SLEEP_DONE once armed. A side that answered arms none. It
       waits for SLEEP_DONE with a good CRC, or for SLEEP_ACK when both sides
       asked, then drops fifo_run and reads its FIFOs empty. In that
       collision an arm taken from the partner's SLEEP_ACK could reach the
       write sides after the partner's SLEEP_DONE, which follows closely.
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
   * - F1
     - The partitions' regional gates already get core_clk 249.7 to 261.4 ps
       after the port on the 550 um strip (run t5). Every trunk stage is a BUFx24
       in SLVT, and the long legs cost about 0.33 ps/um. The 6:1 outline
       lengthens those legs by about 40 um, which adds 12 to 14 ps, and the
       gates then miss the 250 ps limit by up to 25 ps.
     - high
     - Each regional gate is placed beside its partition's core_clk pin, which
       takes the partition's internal leg of 16 to 48 ps out of the gate
       budget. The trunk is budgeted stage by stage at SS and FF, and the wire
       width and layer of the long legs are chosen for their RC.
     - ``make measure-clocks``, gate arrival at SS and FF on the routed
       databases; the trunk plan in Bombazine-RTM clock trees, Top trunk
   * - F2
     - The clock measure's skew leaves out the 544 launch registers (9,839 =
       10,383 - 4 x 136). These are clocked 107 to 116 ps after the partition
       pin while the partition's tree reaches 264 ps (run r4e), so the partition's real skew
       is about 157 ps against 80 and the block's about 190 ps against 100.
       Moving the spine later breaks the stitch TX window instead, because the
       5% derates on two whole arcs of 275 ps take 27 ps of its 25 ps.
     - high
     - Skew counts every core_clk register. The launch arcs stay near 200 ps,
       the partition's other registers end within 80 ps of the spine (about
       190 ps at SS), and every top register lies within 100 ps of the spine
       registers.
     - ``make measure-clocks`` at SS and FF, which counts every core_clk
       register of both levels; on runs t6 and p2 the partition meets it
       (65.4 ps) and the block does not (171.4 ps)
   * - F3
     - The plan gives the flit-path gates the same trunk length as the
       partitions. Run t5 meets insertion only because those gates get the
       clock about 70 ps early. Balanced as the plan has it, the top's
       registers would reach 567 to 579 ps against 595, and the block's skew
       150 to 160 ps.
     - medium
     - The mid branch is short by design, and each top tree is budgeted to
       land inside the block's skew window.
     - ``make measure-clocks``, insertion and skew at SS and FF
   * - F4
     - The outline was sized from the area at DESKEW_DEPTH 2 while the plan
       still named depth 4, which needs about 4,470 um\ :sup:`2` after routing,
       55% of the outline's core. Utilization was computed over other cells than the
       floorplan check counts, which put the core at 52.4%, one row under the
       locked die area.
     - medium
     - Depth 2 is named as built and sizes the outline. The locked die area
       leaves about two rows for growth (8,700 um\ :sup:`2` for the partition,
       72,500 um\ :sup:`2` for the top). Utilization is computed over the cells
       that the floorplan check counts. The receive latency limit, which the
       plan states at depth 4, is also measured with the RTL at depth 4.
     - CI floorplan check; ``make bench-depth4``, the bench at DESKEW_DEPTH 4
       (14 cycles against 16)
   * - F5
     - The top's static drop is 2.01% in t5, with M7 straps at a 10.8 um
       pitch. On the 6:1 outline the band's current density falls by only
       about a sixth, to a drop of about 1.7% against 1.5%, while the
       partitions' own density rises by about 10%.
     - medium
     - The strap pitch of the top band is halved, and the drop is checked again
       on the new outline.
     - sign-off's ir check of rtm_top
