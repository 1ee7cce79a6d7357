// Partner model of the turned copy

module rtm_tb_partner (
  input  logic         clock,
  input  logic         reset_n,

  // router ports
  input  logic [479:0] flit_in_data,
  input  logic         flit_in_valid,
  output logic         flit_in_credit,
  output logic [479:0] flit_out_data,
  output logic         flit_out_valid,
  input  logic         flit_out_credit,

  // stitch wires, by the partner's own channel numbers
  output logic [135:0] tx_data [4],
  output logic [3:0]   tx_fwd_clk,
  output int           tx_tag [4],
  output int           tx_position [4],
  input  logic [135:0] rx_data [4],
  input  logic [3:0]   rx_fwd_clk,

  // what the bench knows of the wires into this side
  input  logic [135:0] rx_known_bad [4],
  input  logic [135:0] rx_delay_mask [4][8],
  input  int           rx_prbs_started [4],
  input  int           rx_prbs_done [4]
);

  import rtm_pkg::*;
  import rtm_tb_pkg::*;

  // settings from the bench
  int launch_offset_ps [4] = '{120, 330, 560, 790};
  int wander_ps [4] = '{0, 0, 0, 0};
  int wander_cycles [4] = '{1500, 1700, 1900, 2300};
  bit sleep_enable = 1;
  int idle_cycles = 64;
  int wake_after_sleep = -1;
  bit retrain_request = 0;
  bit wake_request = 0;
  int damage_channel = -1;
  int damage_wire = 0;
  logic [7:0] damage_code = MSG_IDLE;
  int damage_skip = 0;
  int skip_edges [4] = '{0, 0, 0, 0};
  int extra_edges [4] = '{0, 0, 0, 0};
  int gate_late [4] = '{0, 0, 0, 0};
  bit request_on_request = 0;
  bit sleep_request = 0;
  bit ignore_sleep_ack = 0;
  bit withhold_aligned = 0;
  bit damage_align_out = 0;
  bit damage_align_in = 0;

  // counters read by the bench
  int trainings = 0;
  int link_ups = 0;
  int rewinds = 0;
  int retrains = 0;
  int crc_errors = 0;
  int wakes = 0;
  int sleep_requests_seen = 0;
  int damaged_flits = 0;
  bit partner_fresh_seen = 0;
  logic [31:0] partner_fields;
  int align_count_errors = 0;
  int align_timeouts = 0;
  int renumberings = 0;

  // what the partner knows of the DUT's reset and renumbering
  bit dut_fresh = 0;
  bit dut_reset_pending = 0;
  bit renumbered_sent = 0;
  bit renumbered_seen = 0;
  logic [6:0] dut_receive_report;
  bit dut_receive_report_valid = 0;
  int dut_other_run = 0;

  // clocking
  real period_ns;
  int period_ps;
  longint t0_ps;
  longint cycle = 0;

  // link and sequence state
  int link = LINK_RESET;
  int since_reset = -1;
  bit fresh;
  int write_number, send_number, oldest, receive_report;
  int sent_high;
  logic [6:0] expected_number, delivered_number;
  logic [479:0] queue [128];
  logic [1:0] ack_phase;
  int report_stall, since_rewind, rewinds_without_progress;
  logic [479:0] rx_buffer [$];
  int credit_pending;
  int router_credits;
  int bad_run;

  // wire knowledge taken at the start of each training, as the partner's own training finds it
  logic [135:0] rx_mask [4];
  logic [135:0] rx_taps [4][8];

  // training
  int reset_timer;
  int rx_edges_at_reset [4];
  int prbs_reference [4];
  int round_position;
  logic [30:0] prbs_previous;
  logic [135:0] prbs_wires;
  bit map_valid, map_have, sent_both_flags;
  logic [135:0] tx_map [4];
  bit frame_valid [4], frame_have [4];
  logic [135:0] decoded_mask [4];
  bit channel_failed [4];

  // lane map decoders, one per RX channel
  int ones_run [4], zeros_run [4], zeros_before [4], frame_position [4];
  logic frame_bit_valid [4], frame_bit_have [4];
  logic [135:0] frame_bits [4];

  // ALIGN phase
  logic [7:0] align_count;
  bit aligned, lockstep, partner_aligned, align_fields_seen;
  bit renumbered, partner_renumbered, damaged_in_phase;
  int sent_aligned, align_timer;
  bit found [4];
  logic [7:0] found_count [4];
  logic [31:0] last_fields;
  bit last_align_valid;
  logic [7:0] last_rx_align_count;

  // clock control
  int sleep_state = SLEEP_NONE;
  int sleep_timer, idle_count, flush_left, wake_step, asleep_cycles;
  bit armed, tx_hold, flags_masked, done_pending, done_sent;
  bit done_seen [4];
  bit gated [4];
  int activity_seen [4];

  // FIFO between the capture domain and the partner core
  logic [127:0] fifo_slice [4][8];
  longint fifo_stamp [4][8];
  int write_count [4], read_count [4];
  bit fifo_run [4];
  bit fifo_stopped [4];
  bit fifo_error;
  int capture_edges [4];
  logic [135:0] capture_history [4][8];

  // TX pipeline towards the launch registers
  logic [135:0] stage4_wires [4], stage5_wires [4], launch_wires [4];
  int stage4_tag, stage5_tag, launch_tag;
  int stage4_position, stage5_position, launch_position;
  bit stage4_data, stage5_data;
  bit launch_on [4];

  // RX pipeline
  bit rx_stage_valid;
  logic [511:0] rx_stage_flit;

  // $realtime reads as zero inside a cast under Verilator, so it goes through a variable.
  function automatic longint now_ps();
    real now_ns;
    now_ns = $realtime;
    return longint'(now_ns * 1000.0);
  endfunction

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.9412;
    end
    period_ps = int'(period_ns * 1000.0);
  end

  // launch delay of a channel in cycle k, with optional slow wander
  function automatic longint launch_delay_ps(int channel, longint k);
    real delay;
    delay = real'(launch_offset_ps[channel]);
    if (wander_ps[channel] != 0) begin
      delay += real'(wander_ps[channel]) * $sin(6.283185307 * real'(k) / real'(wander_cycles[channel]) + real'(channel));
    end
    if (delay < 0.02 * period_ps) delay = 0.02 * period_ps;
    if (delay > 0.98 * period_ps) delay = 0.98 * period_ps;
    return longint'(delay);
  endfunction

  // Each channel launches on its own falling forwarded-clock edge, a channel delay after
  // the partner's core edge, and rises half a period later. A gated channel holds its
  // clock high and its wires still. A skipped edge drops one cycle's word, and an extra
  // edge captures one word twice, as a phase step of whole cycles would.
  for (genvar channel = 0; channel < 4; channel++) begin : launch
    initial begin
      longint k;
      longint target;
      bit enabled;
      bit extra;
      tx_fwd_clk[channel] = 1'b1;
      tx_data[channel] = '0;
      tx_tag[channel] = -1;
      tx_position[channel] = -1;
      @(posedge clock);
      t0_ps = now_ps();
      k = 0;
      forever begin
        target = t0_ps + k * period_ps + launch_delay_ps(channel, k);
        #((target - now_ps()) / 1000.0);
        enabled = launch_on[channel];
        extra = 0;
        if (enabled && skip_edges[channel] > 0) begin
          skip_edges[channel]--;
          enabled = 0;
        end else if (enabled && extra_edges[channel] > 0) begin
          extra_edges[channel]--;
          extra = 1;
        end
        if (enabled) begin
          tx_data[channel] = launch_wires[channel];
          tx_tag[channel] = launch_tag;
          tx_position[channel] = launch_position;
          tx_fwd_clk[channel] = 1'b0;
        end
        if (extra) begin
          #((period_ps / 4) / 1000.0);
          tx_fwd_clk[channel] = 1'b1;
          #((period_ps / 4) / 1000.0);
          tx_fwd_clk[channel] = 1'b0;
          #((period_ps / 4) / 1000.0);
        end else begin
          #((period_ps / 2) / 1000.0);
        end
        if (enabled) begin
          tx_fwd_clk[channel] = 1'b1;
        end
        k++;
      end
    end
  end

  // FIFO write side, in the forwarded clock of the facing DUT channel
  for (genvar channel = 0; channel < 4; channel++) begin : capture
    always @(posedge rx_fwd_clk[channel]) begin
      logic [135:0] deskewed;
      logic [127:0] slice;
      capture_edges[channel]++;
      for (int tap = 7; tap > 0; tap--) begin
        capture_history[channel][tap] = capture_history[channel][tap-1];
      end
      capture_history[channel][0] = rx_data[channel];

      // take each wire from the tap that cancels its known delay
      deskewed = '0;
      for (int delay = 0; delay < DESKEW_DEPTH; delay++) begin
        deskewed |= capture_history[channel][DESKEW_DEPTH-1-delay] & rx_taps[channel][delay];
      end
      slice = lane_unshift(deskewed, rx_mask[channel]);

      if (fifo_run[channel] && !fifo_stopped[channel]) begin
        if (write_count[channel] - read_count[channel] >= FIFO_ENTRIES) begin
          if (!flags_masked) begin
            fifo_error = 1;
          end
        end else begin
          fifo_slice[channel][write_count[channel]%FIFO_ENTRIES] = slice;
          fifo_stamp[channel][write_count[channel]%FIFO_ENTRIES] = cycle;
          write_count[channel]++;
          if (armed && slice_has_message(slice, MSG_SLEEP_DONE)) begin
            fifo_stopped[channel] = 1;
          end
        end
      end
    end
  end

  // entries the core side sees, two cycles after they were written
  function automatic int visible(int channel);
    int level;
    level = 0;
    for (int entry = read_count[channel]; entry < write_count[channel]; entry++) begin
      if (fifo_stamp[channel][entry%FIFO_ENTRIES] + 2 <= cycle) begin
        level++;
      end
    end
    return level;
  endfunction

  function automatic logic [127:0] pop(int channel);
    logic [127:0] slice;
    slice = fifo_slice[channel][read_count[channel]%FIFO_ENTRIES];
    read_count[channel]++;
    return slice;
  endfunction

  function automatic void clear_fifo(int channel);
    read_count[channel] = write_count[channel];
    fifo_stopped[channel] = 0;
  endfunction

  function automatic bit quiescent();
    return link == LINK_UP && oldest == write_number && !flit_in_valid && rx_buffer.size() == 0
           && credit_pending == 0 && since_reset > 140 && !stage4_data && !stage5_data && sleep_enable;
  endfunction

  function automatic bit in_sleep_entry();
    return sleep_state == SLEEP_RESPOND || sleep_state == SLEEP_ARM_WAIT || sleep_state == SLEEP_FLUSH
           || sleep_state == SLEEP_GATING;
  endfunction

  // Faults end an idle entry from the request on, though its time limit starts once armed.
  function automatic bit in_idle_entry();
    return in_sleep_entry() || sleep_state == SLEEP_REQUEST;
  endfunction

  // Start a training. Sequence state is kept.
  function automatic void retrain(string reason);
    note($sformatf("partner: retrain (%s)", reason));
    if (link == LINK_UP || link == LINK_ALIGNING) begin
      retrains++;
    end
    trainings++;
    link = LINK_CHANNEL_RESET;
    reset_timer = 0;
    sleep_state = SLEEP_NONE;
    armed = 0;
    tx_hold = 0;
    flags_masked = 0;
    fifo_error = 0;
    lockstep = 0;
    aligned = 0;
    rx_stage_valid = 0;
    bad_run = 0;
    dut_receive_report_valid = 0;
    renumbered = 0;
    partner_renumbered = 0;
    for (int channel = 0; channel < 4; channel++) begin
      launch_on[channel] = 1;
      fifo_run[channel] = 0;
      gated[channel] = 0;
      tx_map[channel] = '0;
      frame_valid[channel] = 0;
      frame_have[channel] = 0;
      channel_failed[channel] = 0;
      frame_position[channel] = -1;
      ones_run[channel] = 0;
      zeros_run[channel] = 0;
      zeros_before[channel] = 0;
      rx_edges_at_reset[channel] = capture_edges[channel];
      prbs_reference[channel] = rx_prbs_started[channel];
      rx_mask[channel] = rx_known_bad[channel];
      for (int delay = 0; delay < 8; delay++) begin
        rx_taps[channel][delay] = rx_delay_mask[channel][delay];
      end
      done_seen[channel] = 0;
      clear_fifo(channel);
    end
    done_pending = 0;
    done_sent = 0;
    flush_left = 0;
  endfunction

  function automatic void start_align();
    align_timer = 0;
    aligned = 0;
    lockstep = 0;
    partner_aligned = 0;
    align_fields_seen = 0;
    sent_aligned = 0;
    last_align_valid = 0;
    rx_stage_valid = 0;
    renumbered = 0;
    partner_renumbered = 0;
    damaged_in_phase = 0;

    // Watch the DUT as fresh from the first ALIGN phase after its reset. The first launch
    // after a core reset can carry a framed IDLE flit, which is no link-up.
    if (dut_reset_pending) begin
      dut_reset_pending = 0;
      dut_fresh = 1;
      renumbered_sent = 0;
    end
    for (int channel = 0; channel < 4; channel++) begin
      found[channel] = 0;
    end
    link = LINK_ALIGNING;
  endfunction

  // Flits of the old numbering still in the RX buffer hold back the renumbered flag and the link-up.
  function automatic bit renumber_held();
    return renumbered && rx_buffer.size() > 0;
  endfunction

  // E takes the partner's oldest undelivered number, and D steps back over the buffered flits.
  function automatic void renumber(logic [6:0] partner_oldest);
    expected_number = partner_oldest;
    delivered_number = partner_oldest - 7'd1 - 7'(rx_buffer.size());
  endfunction

  // The bench calls this when the DUT's core reset ends.
  function automatic void dut_reset_released();
    dut_reset_pending = 1;
  endfunction

  function automatic void link_up();
    note($sformatf("partner: link up (fresh %0d, partner fresh %0d, W %0d A %0d E %0d)",
                   fresh, last_fields[1], write_number, oldest, expected_number));
    if (fresh) begin
      renumber(last_fields[22:16]);
    end
    partner_fresh_seen = last_fields[1];
    partner_fields = last_fields;
    fresh = 0;
    send_number = oldest;
    receive_report = oldest - 1;
    report_stall = 0;
    since_rewind = REWIND_WAIT;
    rewinds_without_progress = 0;
    flags_masked = 0;
    bad_run = 0;
    dut_receive_report_valid = 0;
    renumbered = 0;
    partner_renumbered = 0;
    link_ups++;
    link = LINK_UP;
  endfunction

  // acknowledgment from a good flit
  function automatic void take_ack(logic [7:0] ack);
    int offset;
    int span;
    span = send_number - oldest;
    offset = seq_offset(ack[6:0], oldest - 1, span);
    if (offset < 0) begin
      return;
    end
    if (ack[7]) begin
      if (oldest - 1 + offset > receive_report) begin
        receive_report = oldest - 1 + offset;
        report_stall = 0;
        rewinds_without_progress = 0;
      end
    end else begin
      credit_pending += offset;
      oldest += offset;
      if (receive_report < oldest - 1) begin
        receive_report = oldest - 1;
        report_stall = 0;
        rewinds_without_progress = 0;
      end
    end
  endfunction

  // By the DUT's own reports its RX buffer never holds more than 64 flits. The delivery
  // report in the flit right after a receive report can be one delivery ahead of it, so a
  // difference of 127 stands for -1.
  function automatic void check_dut_reports(logic [7:0] ack, bit follows);
    int entries;
    if (follows && !ack[7]) begin
      entries = int'(7'(dut_receive_report - ack[6:0]));
      if (entries > RX_BUFFER_ENTRIES && entries < 127) begin
        fail($sformatf("partner: the DUT reports E - 1 = %0d and then D = %0d, so its RX buffer held %0d flits",
                       dut_receive_report, ack[6:0], entries));
      end
    end
    dut_receive_report = ack[6:0];
    dut_receive_report_valid = ack[7];
  endfunction

  // a flit that leaves the lockstep reader
  function automatic void check_flit(logic [511:0] flit);
    logic [7:0] code;
    bit align;
    bit follows;
    int other_run;
    align = !is_data(flit) && control_code(flit) == MSG_ALIGN;
    follows = dut_receive_report_valid;
    dut_receive_report_valid = 0;
    other_run = dut_other_run;
    dut_other_run = 0;

    // count the DUT's ALIGN flits as damaged, as a flip in slice 0 past the marker would
    if (damage_align_in && align) begin
      flit[100] ^= 1'b1;
    end

    if (!crc_good(flit)) begin
      crc_errors++;
      bad_run++;
      last_align_valid = 0;
      damaged_in_phase |= link == LINK_ALIGNING;
      if (link == LINK_UP) begin
        if (in_idle_entry()) begin
          retrain("bad CRC during idle entry");
        end else if (bad_run >= BAD_CRC_LIMIT && sleep_state != SLEEP_ASLEEP) begin
          retrain("32 flits in a row with a bad CRC");
        end
      end
      return;
    end
    bad_run = 0;
    dut_other_run = align ? 0 : other_run + 1;
    if (!align && link == LINK_UP) begin
      take_ack(flit[495:488]);
      check_dut_reports(flit[495:488], follows);
    end

    // Only an active DUT sends good flits other than ALIGN in a row. A channel reset lets one
    // framed flit out on its own, so a single one is no link-up. A fresh DUT must have seen
    // the partner's renumbered flag. Towards a fresh partner the DUT must have sent its own,
    // which shows unless a damaged flit of this ALIGN phase could have carried it.
    if (dut_other_run == 2 && (link == LINK_ALIGNING || link == LINK_UP)) begin
      if (dut_fresh) begin
        if (!renumbered_sent) begin
          fail($sformatf("partner: the fresh DUT went active before the partner's renumbered flag (flit seq 0x%02h)",
                         flit[487:480]));
        end
        dut_fresh = 0;
      end
      if (fresh && !renumbered_seen && !damaged_in_phase) begin
        fail($sformatf("partner: the DUT went active towards a fresh partner without its renumbered flag (flit seq 0x%02h)",
                       flit[487:480]));
      end
    end

    if (is_data(flit)) begin
      if (link != LINK_UP) begin
        return;
      end
      if (in_sleep_entry()) begin
        retrain("data flit during idle entry");
        return;
      end
      if (flit[486:480] == expected_number) begin
        rx_buffer.push_back(flit[479:0]);
        expected_number++;
        if (rx_buffer.size() > RX_BUFFER_ENTRIES) begin
          fail("partner: RX buffer holds more than 64 flits, so the DUT sent past its window");
        end
      end
      return;
    end

    code = control_code(flit);
    case (code)
      MSG_ALIGN: begin
        if (link_align_count_check(flit[31:24])) begin
          align_count_errors++;
        end
        last_fields = flit[63:32];
        last_align_valid = 1;
        if (dut_fresh && !flit[33]) begin
          fail("partner: the DUT's ALIGN flits carry no fresh flag, though it has not gone active since its reset");
        end
        if (flit[34]) begin
          renumbered_seen = 1;
        end
        if (link == LINK_ALIGNING) begin
          partner_aligned |= flit[32];
          partner_renumbered |= flit[34];
          if (flit[33]) begin
            if (!renumbered) begin
              note($sformatf("partner: renumbered on the DUT's fresh flag (E %0d, %0d flits buffered)", flit[54:48],
                             rx_buffer.size()));
              renumberings++;
            end
            renumber(flit[54:48]);
            renumbered = 1;
          end
        end
        if (link == LINK_UP && in_idle_entry()) begin
          retrain("ALIGN during idle entry");
        end
      end
      MSG_SLEEP_REQ: begin
        sleep_requests_seen++;
        if (link == LINK_UP && sleep_state == SLEEP_NONE && quiescent() && request_on_request) begin
          note("partner: SLEEP_REQ seen as the partner's own idle count expires, asking as well");
          request_on_request = 0;
          sleep_state = SLEEP_REQUEST;
          sleep_timer = 0;
          idle_count = 0;
        end else if (link == LINK_UP && (sleep_state == SLEEP_NONE || sleep_state == SLEEP_REQUEST)
                     && quiescent()) begin
          note("partner: SLEEP_REQ taken, arming and answering SLEEP_ACK");
          sleep_state = SLEEP_RESPOND;
          armed = 1;
          tx_hold = 1;
          flags_masked = 1;
          sleep_timer = 0;
        end
      end
      MSG_SLEEP_ACK: begin
        // After both sides asked, each answered the other and goes on as a requester.
        if ((sleep_state == SLEEP_REQUEST || sleep_state == SLEEP_RESPOND) && !ignore_sleep_ack) begin
          note("partner: SLEEP_ACK received, arming");
          sleep_state = SLEEP_ARM_WAIT;
          armed = 1;
          tx_hold = 1;
          flags_masked = 1;
          sleep_timer = 0;
        end
      end
      MSG_IDLE, MSG_SLEEP_DONE: begin
      end
      default: begin
        if (link == LINK_UP && in_idle_entry()) begin
          retrain("unknown message during idle entry");
        end
      end
    endcase
  endfunction

  // ALIGN counts from the DUT rise by one per flit
  function automatic bit link_align_count_check(logic [7:0] count);
    bit wrong;
    wrong = last_align_valid && count != last_rx_align_count + 8'd1;
    last_rx_align_count = count;
    return wrong;
  endfunction

  // decode one lane map bit as the majority of 32 unshifted bits
  function automatic void decode_map(int channel, logic [127:0] slice);
    int ones;
    logic value;
    ones = 0;
    for (int bit_index = 0; bit_index < 128; bit_index += 4) begin
      ones += int'(slice[bit_index]);
    end
    value = ones > 16;

    if (frame_position[channel] < 0) begin
      if (value) begin
        if (ones_run[channel] == 0) begin
          zeros_before[channel] = zeros_run[channel];
        end
        ones_run[channel]++;
        zeros_run[channel] = 0;
      end else begin
        if (ones_run[channel] == 12 && zeros_before[channel] >= 16) begin
          frame_position[channel] = 0;
        end
        ones_run[channel] = 0;
        zeros_run[channel]++;
      end
      return;
    end

    // The frame must end with 16 zeros, which a start step or PRBS never gives.
    if (frame_position[channel] == 0) begin
      frame_bit_valid[channel] = value;
    end else if (frame_position[channel] == 1) begin
      frame_bit_have[channel] = value;
    end else if (frame_position[channel] < 2 + WIRES) begin
      frame_bits[channel][frame_position[channel]-2] = value;
    end else if (value) begin
      frame_position[channel] = -1;
      ones_run[channel] = 1;
      zeros_run[channel] = 0;
      zeros_before[channel] = 0;
      return;
    end
    frame_position[channel]++;
    if (frame_position[channel] == 2 + WIRES + 16) begin
      frame_position[channel] = -1;
      zeros_run[channel] = 16;
      if (frame_bit_valid[channel]) begin
        frame_valid[channel] = 1;
        frame_have[channel] = frame_bit_have[channel];
        decoded_mask[channel] = frame_bits[channel];
        tx_map[3-channel] = frame_bits[channel];
        channel_failed[channel] = count_ones(frame_bits[channel]) > MAX_BAD_WIRES;
      end
    end
  endfunction

  // FIFO reads for the current mode
  function automatic void read_fifos();
    logic [127:0] slice;
    logic [511:0] flit;
    int popped;
    int leader;
    bit all_found, all_equal, deep;
    int difference;

    rx_stage_valid = 0;
    if (link == LINK_TRAINING) begin
      for (int channel = 0; channel < 4; channel++) begin
        if (visible(channel) >= 2) begin
          decode_map(channel, pop(channel));
        end
      end
      return;
    end
    if (!(link == LINK_ALIGNING || link == LINK_UP) || sleep_state == SLEEP_ASLEEP || sleep_state == SLEEP_WAKING) begin
      return;
    end

    if (!lockstep) begin
      all_found = 1;
      for (int channel = 0; channel < 4; channel++) begin
        all_found &= found[channel];
      end
      if (!all_found) begin
        for (int channel = 0; channel < 4; channel++) begin
          if (!found[channel] && visible(channel) >= 1) begin
            slice = pop(channel);
            if (slice_has_message(slice, MSG_ALIGN)) begin
              found[channel] = 1;
              found_count[channel] = slice[31:24];
            end
          end
        end
        return;
      end

      // pop the channels that are behind the leading count
      leader = 0;
      for (int channel = 1; channel < 4; channel++) begin
        if ($signed(8'(found_count[channel] - found_count[leader])) > 0) begin
          leader = channel;
        end
      end
      all_equal = 1;
      for (int channel = 0; channel < 4; channel++) begin
        difference = int'($signed(8'(found_count[leader] - found_count[channel])));
        if (difference != 0) begin
          all_equal = 0;
          if (difference > FIFO_ENTRIES) begin
            found[channel] = 0;
          end else if (visible(channel) >= 1) begin
            slice = pop(channel);
            if (slice_has_message(slice, MSG_ALIGN) && slice[31:24] == found_count[channel] + 8'd1) begin
              found_count[channel] = slice[31:24];
            end else begin
              for (int other = 0; other < 4; other++) begin
                found[other] = 0;
              end
            end
          end
        end
      end
      if (!all_equal) begin
        return;
      end
      deep = 1;
      for (int channel = 0; channel < 4; channel++) begin
        deep &= visible(channel) >= 3;
      end
      if (deep) begin
        lockstep = 1;
        aligned = 1;
        note("partner: channels aligned, lockstep reads start");
      end
      return;
    end

    // Read the channels in lockstep. A channel that has shown SLEEP_DONE is no longer read.
    for (int channel = 0; channel < 4; channel++) begin
      if (!done_seen[channel] && visible(channel) == 0) begin
        if (!flags_masked) begin
          fifo_error = 1;
        end
        return;
      end
    end
    popped = 0;
    for (int channel = 0; channel < 4; channel++) begin
      if (!done_seen[channel]) begin
        slice = pop(channel);
        flit[128*(3-channel)+:128] = slice;
        popped++;
        if (armed && slice_has_message(slice, MSG_SLEEP_DONE)) begin
          done_seen[channel] = 1;
          sleep_timer = 0;
        end
      end
    end
    if (popped == 4) begin
      rx_stage_valid = 1;
      rx_stage_flit = flit;
    end
  endfunction

  // rewind rule of the sender
  function automatic void rewind_check();
    if (receive_report + 1 != send_number) begin
      report_stall++;
    end else begin
      report_stall = 0;
    end
    since_rewind++;
    if (receive_report + 1 != send_number && report_stall >= REWIND_WAIT && since_rewind >= REWIND_WAIT) begin
      send_number = receive_report + 1;
      since_rewind = 0;
      rewinds++;
      rewinds_without_progress++;
      note($sformatf("partner: rewind to %0d", send_number % 128));
      if (rewinds_without_progress >= REWIND_LIMIT) begin
        retrain("four rewinds without progress");
      end
    end
  endfunction

  // load the flit register with a data flit if one may go, else a control message
  function automatic void load_flit();
    logic [511:0] flit;
    logic [7:0] ack;
    logic [7:0] code;
    logic [7:0] count;
    logic [31:0] fields;

    ack = (ack_phase == 2'd0) ? {1'b1, expected_number - 7'd1} : {1'b0, delivered_number};
    ack_phase++;
    stage4_tag = -1;
    stage4_position = -1;
    stage4_data = 0;

    if (link == LINK_UP && sleep_state == SLEEP_NONE && !tx_hold && send_number != write_number
        && send_number - oldest < WINDOW) begin
      flit = data_flit(queue[send_number%128], seq7(send_number), ack);
      stage4_data = 1;
      if (send_number == sent_high) begin
        stage4_tag = payload_index(queue[send_number%128]);
        sent_high++;
      end
      send_number++;
    end else begin
      code = MSG_IDLE;
      count = 8'd0;
      fields = '0;
      if (link == LINK_ALIGNING) begin
        code = MSG_ALIGN;
        count = align_count;
        fields = align_fields(aligned && !withhold_aligned, fresh, renumbered && !renumber_held(), expected_number,
                              seq7(oldest), seq7(write_number));
        align_count++;
        if (aligned) begin
          sent_aligned++;
        end
        if (renumbered && !renumber_held()) begin
          renumbered_sent = 1;
        end
      end else if (sleep_state == SLEEP_REQUEST) begin
        code = MSG_SLEEP_REQ;
      end else if (sleep_state == SLEEP_RESPOND && !done_pending) begin
        code = MSG_SLEEP_ACK;
      end
      if (done_pending) begin
        code = MSG_SLEEP_DONE;
        done_pending = 0;
        done_sent = 1;
        flush_left = FLUSH_FLITS;
        sleep_state = SLEEP_FLUSH;
        sleep_timer = 0;
      end else if (sleep_state == SLEEP_FLUSH && flush_left > 0) begin
        flush_left--;
      end
      flit = control_flit(code, count, fields, seq7(write_number), ack);
    end

    for (int channel = 0; channel < 4; channel++) begin
      stage4_wires[channel] = lane_shift(flit[128*channel+:128], tx_map[channel]);
    end

    // damage every ALIGN flit past its marker and count, so that the DUT aligns on it but takes no fields
    if (damage_align_out && !is_data(flit) && control_code(flit) == MSG_ALIGN) begin
      stage4_wires[0][100] ^= 1'b1;
    end

    // damage one control flit of the code that the bench names, after skipping some
    if (damage_channel >= 0 && !is_data(flit) && control_code(flit) == damage_code) begin
      if (damage_skip > 0) begin
        damage_skip--;
      end else begin
        stage4_wires[damage_channel][damage_wire] ^= 1'b1;
        damage_channel = -1;
        damage_code = MSG_IDLE;
        damaged_flits++;
      end
    end
  endfunction

  // one cycle of a training round on every TX channel
  function automatic void load_round();
    logic value;
    bit all_done;
    if (round_position == MAP_STEP) begin
      all_done = 1;
      map_have = 1;
      for (int channel = 0; channel < 4; channel++) begin
        all_done &= rx_prbs_done[channel] > prbs_reference[channel];
        map_have &= frame_valid[channel];
      end
      map_valid = all_done;
    end
    if (round_position == PRBS_STEP) begin
      prbs_previous = PRBS_SEED;
    end
    if (round_position >= PRBS_STEP && round_position < GAP_STEP) begin
      prbs_wires = prbs_word(prbs_previous);
      prbs_previous = prbs_wires[135:105];
    end
    for (int channel = 0; channel < 4; channel++) begin
      if (round_position >= PRBS_STEP && round_position < GAP_STEP) begin
        stage4_wires[channel] = prbs_wires;
      end else begin
        value = round_bit(round_position, map_valid, map_have, rx_mask[3-channel]);
        stage4_wires[channel] = {WIRES{value}};
      end
    end
    stage4_tag = -1;
    stage4_position = round_position;
    stage4_data = 0;

    round_position++;
    if (round_position == ROUND_CYCLES) begin
      round_position = 0;
      if (map_valid && map_have) begin
        sent_both_flags = 1;
      end
    end
  endfunction

  // training, ALIGN and link state
  function automatic void link_step();
    bit ready, all_have, failed;
    case (link)
      LINK_CHANNEL_RESET: begin
        reset_timer++;
        ready = 1;
        for (int channel = 0; channel < 4; channel++) begin
          ready &= capture_edges[channel] - rx_edges_at_reset[channel] >= 2;
        end
        if (reset_timer >= 8 && ready) begin
          link = LINK_TRAINING;
          round_position = 0;
          sent_both_flags = 0;
          map_valid = 0;
          map_have = 0;
          for (int channel = 0; channel < 4; channel++) begin
            fifo_run[channel] = 1;
            clear_fifo(channel);
          end
        end
      end
      LINK_TRAINING: begin
        all_have = 1;
        failed = 0;
        for (int channel = 0; channel < 4; channel++) begin
          all_have &= frame_valid[channel] && frame_have[channel];
          failed |= channel_failed[channel] || count_ones(rx_mask[channel]) > MAX_BAD_WIRES;
        end
        if (round_position == 0 && sent_both_flags && all_have && !failed) begin
          note("partner: lane map exchange done, ALIGN phase");
          for (int channel = 0; channel < 4; channel++) begin
            clear_fifo(channel);
          end
          start_align();
        end
      end
      LINK_ALIGNING: begin
        align_timer++;
        if (aligned && partner_aligned && sent_aligned >= 16 && !renumber_held() && !(fresh && !partner_renumbered)) begin
          link_up();
        end else if (align_timer >= ALIGN_TIMEOUT) begin
          align_timeouts++;
          damage_align_out = 0;
          damage_align_in = 0;
          retrain("ALIGN phase did not end");
        end
      end
      default: begin
      end
    endcase
    if (fifo_error && (link == LINK_UP || link == LINK_ALIGNING) && !flags_masked) begin
      retrain("FIFO overflow or underflow");
    end
    if (retrain_request) begin
      retrain_request = 0;
      retrain("bench request");
    end
  endfunction

  // idle entry, gating and wake
  function automatic void sleep_step();
    bit activity, all_gated;
    if (link != LINK_UP) begin
      idle_count = 0;
      return;
    end
    sleep_timer++;
    case (sleep_state)
      SLEEP_NONE: begin
        idle_count = quiescent() ? idle_count + 1 : 0;
        if (idle_count >= idle_cycles || (sleep_request && quiescent())) begin
          note("partner: quiescent, sending SLEEP_REQ");
          sleep_request = 0;
          sleep_state = SLEEP_REQUEST;
          sleep_timer = 0;
          idle_count = 0;
        end
      end
      SLEEP_REQUEST: begin
        if (!quiescent()) begin
          note("partner: SLEEP_REQ given up");
          sleep_state = SLEEP_NONE;
        end
      end
      SLEEP_RESPOND: begin
        if (done_seen[0] && done_seen[1] && done_seen[2] && done_seen[3] && !done_sent) begin
          done_pending = 1;
        end
      end
      SLEEP_ARM_WAIT: begin
        if (sleep_timer == 8) begin
          done_pending = 1;
        end
      end
      SLEEP_FLUSH: begin
        if (flush_left == 0) begin
          sleep_state = SLEEP_GATING;
          sleep_timer = 0;
        end
      end
      SLEEP_GATING: begin
        all_gated = 1;
        for (int channel = 0; channel < 4; channel++) begin
          if (done_seen[channel] && !gated[channel] && gate_late[channel] > 0) begin
            gate_late[channel]--;
          end else if (done_seen[channel] && !gated[channel]) begin
            gated[channel] = 1;
            launch_on[channel] = 0;
            fifo_run[channel] = 0;
            sleep_timer = 0;
          end
          all_gated &= gated[channel];
        end
        if (all_gated) begin
          note("partner: asleep");
          sleep_state = SLEEP_ASLEEP;
          asleep_cycles = 0;
          for (int channel = 0; channel < 4; channel++) begin
            activity_seen[channel] = capture_edges[channel];
          end
        end
      end
      SLEEP_ASLEEP: begin
        asleep_cycles++;
        activity = 0;
        for (int channel = 0; channel < 4; channel++) begin
          activity |= capture_edges[channel] != activity_seen[channel];
          activity_seen[channel] = capture_edges[channel];
        end
        if (flit_in_valid || wake_request || (activity && asleep_cycles >= WAKE_ARM_CYCLES)
            || (wake_after_sleep >= 0 && asleep_cycles >= wake_after_sleep)) begin
          note($sformatf("partner: waking (router %0d, bench %0d, activity %0d)", flit_in_valid, wake_request, activity));
          wake_request = 0;
          wake_after_sleep = -1;
          sleep_state = SLEEP_WAKING;
          wake_step = 0;
          wakes++;
        end
      end
      SLEEP_WAKING: begin
        wake_step++;
        if (wake_step >= 1 && wake_step <= 4) begin
          launch_on[wake_step-1] = 1;
          fifo_run[wake_step-1] = 1;
          gated[wake_step-1] = 0;
          clear_fifo(wake_step - 1);
        end
        if (wake_step == 5) begin
          sleep_state = SLEEP_NONE;
          armed = 0;
          tx_hold = 0;
          done_sent = 0;
          for (int channel = 0; channel < 4; channel++) begin
            done_seen[channel] = 0;
          end
          start_align();
        end
      end
      default: begin
      end
    endcase
    if (in_sleep_entry() && sleep_timer >= SLEEP_TIMEOUT) begin
      retrain("idle entry made no progress");
    end
  endfunction

  function automatic void reset_state();
    link = LINK_RESET;
    fresh = 1;
    write_number = 0;
    send_number = 0;
    oldest = 0;
    receive_report = -1;
    sent_high = 0;
    expected_number = 7'd0;
    delivered_number = 7'd127;
    ack_phase = 2'd0;
    report_stall = 0;
    since_rewind = REWIND_WAIT;
    rewinds_without_progress = 0;
    rx_buffer.delete();
    credit_pending = 0;
    router_credits = 0;
    bad_run = 0;
    align_count = 8'd0;
    last_fields = '0;
    last_align_valid = 0;
    renumbered = 0;
    partner_renumbered = 0;
    renumbered_seen = 0;
    dut_receive_report_valid = 0;
    sleep_state = SLEEP_NONE;
    armed = 0;
    tx_hold = 0;
    flags_masked = 0;
    done_pending = 0;
    done_sent = 0;
    idle_count = 0;
    fifo_error = 0;
    lockstep = 0;
    aligned = 0;
    rx_stage_valid = 0;
    stage4_data = 0;
    stage5_data = 0;
    stage4_tag = -1;
    stage5_tag = -1;
    launch_tag = -1;
    stage4_position = -1;
    stage5_position = -1;
    launch_position = -1;
    for (int channel = 0; channel < 4; channel++) begin
      stage4_wires[channel] = '0;
      stage5_wires[channel] = '0;
      launch_wires[channel] = '0;
      launch_on[channel] = 1;
      fifo_run[channel] = 0;
      gated[channel] = 0;
      done_seen[channel] = 0;
      tx_map[channel] = '0;
      frame_valid[channel] = 0;
      frame_have[channel] = 0;
      channel_failed[channel] = 0;
      clear_fifo(channel);
    end
  endfunction

  initial begin
    for (int channel = 0; channel < 4; channel++) begin
      rx_mask[channel] = '0;
      for (int delay = 0; delay < 8; delay++) begin
        rx_taps[channel][delay] = (delay == 0) ? '1 : '0;
      end
      capture_edges[channel] = 0;
      write_count[channel] = 0;
      read_count[channel] = 0;
      decoded_mask[channel] = '0;
    end
    reset_state();
    flit_in_credit = 1'b0;
    flit_out_valid = 1'b0;
    flit_out_data = '0;
  end

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      cycle++;
      reset_state();
      since_reset = -1;
      flit_in_credit <= 1'b0;
      flit_out_valid <= 1'b0;
    end else begin
      cycle++;
      since_reset++;

      // landing and router credits
      if (flit_out_credit && since_reset >= 3) begin
        router_credits++;
      end
      if (flit_in_valid) begin
        if (write_number - oldest >= QUEUE_ENTRIES) begin
          fail("partner: router sent a flit without a queue entry");
        end
        queue[write_number%128] = flit_in_data;
        write_number++;
        if (sleep_state == SLEEP_REQUEST) begin
          note("partner: flit from the router, SLEEP_REQ given up");
          sleep_state = SLEEP_NONE;
        end
      end

      if (since_reset == 3) begin
        retrain("core reset");
      end

      // receive side
      if (rx_stage_valid) begin
        check_flit(rx_stage_flit);
      end
      read_fifos();

      // send side
      if (link == LINK_UP && sleep_state != SLEEP_ASLEEP) begin
        rewind_check();
      end
      launch_wires = stage5_wires;
      launch_tag = stage5_tag;
      launch_position = stage5_position;
      stage5_wires = stage4_wires;
      stage5_tag = stage4_tag;
      stage5_position = stage4_position;
      stage5_data = stage4_data;
      if (link == LINK_TRAINING) begin
        load_round();
      end else if (link == LINK_ALIGNING || link == LINK_UP) begin
        load_flit();
      end else begin
        for (int channel = 0; channel < 4; channel++) begin
          stage4_wires[channel] = '0;
        end
        stage4_tag = -1;
        stage4_position = -1;
        stage4_data = 0;
      end

      link_step();
      sleep_step();

      // deliveries to the router
      flit_out_valid <= 1'b0;
      if (rx_buffer.size() > 0 && router_credits > 0) begin
        flit_out_valid <= 1'b1;
        flit_out_data <= rx_buffer.pop_front();
        router_credits--;
        delivered_number++;
      end

      // return 128 credits in cycles 4 to 131, then one per freed entry
      flit_in_credit <= 1'b0;
      if (since_reset >= 3 && since_reset < 131) begin
        flit_in_credit <= 1'b1;
      end else if (since_reset >= 131 && credit_pending > 0) begin
        flit_in_credit <= 1'b1;
        credit_pending--;
      end
    end
  end

endmodule
