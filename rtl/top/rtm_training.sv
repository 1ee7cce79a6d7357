// Link training and ALIGN phase

module rtm_training
  import rtm_pkg::*;
(
  input  logic                                 clk,
  // Rounds and decoders run only in training, when every region is awake, and read the RX slices.
  input  logic                                 rx_path_clk,
  input  logic                                 rst_n,

  // settings and status
  input  logic                                 settings_valid,
  input  logic                                 link_enable,
  input  logic                                 retrain_request,
  output logic [2:0]                           link_state,
  output logic                                 retrain_event,
  output logic                                 link_up_event,
  output logic                                 link_down_event,
  output logic [CHANNELS-1:0]                  channel_failed,
  output logic [CHANNELS-1:0]                  fifo_error,

  // clock control
  input  logic                                 sleep_busy,
  input  logic                                 wake_align,
  input  logic                                 sleep_fail,
  input  logic                                 fifo_flag_mask,
  input  logic                                 cc_ctrl_valid,

  // partitions
  output logic [CHANNELS-1:0]                  channel_reset,
  output logic [CHANNELS-1:0][1:0]             cfg_tx_mode,
  output logic [CHANNELS-1:0]                  cfg_tx_broadcast,
  output logic [CHANNELS-1:0]                  cfg_map_start,
  output logic [CHANNELS-1:0]                  cfg_map_shift,
  output logic [CHANNELS-1:0]                  cfg_map_bit,
  output logic [CHANNELS-1:0]                  train_fifo_run,
  input  logic [CHANNELS-1:0]                  sts_rx_ready,
  input  logic [CHANNELS-1:0]                  sts_train_done,
  input  logic [CHANNELS-1:0][WIRES-1:0]       sts_bad_mask,
  input  logic [CHANNELS-1:0][7:0]             sts_bad_count,
  input  logic [CHANNELS-1:0]                  fifo_overflow,
  input  logic [CHANNELS-1:0]                  fifo_underflow,
  input  logic [CHANNELS-1:0][SLICE_BITS-1:0]  rx_slice_data,

  // channel align
  output logic                                 train_mode,
  output logic                                 align_mode,
  input  logic                                 aligned,
  input  logic [CHANNELS-1:0]                  train_slice_valid,

  // TX queue and framer
  output logic                                 link_active,
  output logic                                 ack_enable,
  output logic                                 link_up,
  output logic [7:0]                           tx_ctrl_code,
  output logic [7:0]                           tx_ctrl_count,
  output logic [31:0]                          tx_ctrl_fields,
  input  logic                                 tx_ctrl_sent,
  input  logic [15:0]                          tx_seq_state,
  input  logic                                 tx_retrain,

  // RX check and buffer
  input  logic                                 rx_flit_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  // only the sequence byte and the marker of slice 0 are looked at
  input  logic [FLIT_BITS-1:0]                 rx_flit,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                                 rx_ctrl_valid,
  input  logic [7:0]                           rx_ctrl_code,
  /* verilator lint_off UNUSEDSIGNAL */
  // the partner's E and N are not needed at this side
  input  logic [31:0]                          rx_ctrl_fields,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                                 rx_bad_run,
  input  logic [6:0]                           rx_recv_num,
  input  logic [6:0]                           rx_buffer_count,
  output logic                                 rx_expect_load,
  output logic [6:0]                           rx_expect_value,
  output logic                                 rx_deliv_load,
  output logic [6:0]                           rx_deliv_value
);

  localparam int HOLD_CYCLES = 8;
  localparam int ALIGN_SENT_MIN = 16;
  localparam int FINISH_BITS = 10;
  localparam int ROUNDS_SEEN_BITS = 11;
  localparam int QUIET_SLICES = 8;
  localparam int MARKER_FRAME = 16;
  localparam int MARKER_SLACK = 4;
  localparam int MARKER_RUN = 8;
  localparam int RESTART_CYCLES = 896;

  logic [2:0] state;
  logic after_wake;
  logic fresh;
  logic retrain_pending;
  logic [2:0] hold_count;
  logic round_run;
  logic [FINISH_BITS:0] finish_count;
  logic [ROUNDS_SEEN_BITS:0] rounds_count;
  logic [CHANNELS-1:0][SLICE_BITS-1:0] slice_last;
  logic [CHANNELS-1:0][3:0] quiet_count;
  logic [CHANNELS-1:0][4:0] edge_distance;
  logic [CHANNELS-1:0][3:0] marker_run;
  logic [CHANNELS-1:0] marker_seen;
  logic [CHANNELS-1:0][9:0] round_distance;
  logic [CHANNELS-1:0] round_restart;
  logic rounds_seen;
  logic rounds_restart;
  logic finish_late;

  // per RX channel decode results
  logic [CHANNELS-1:0] frame_busy;
  logic [CHANNELS-1:0] frame_decoded;
  logic [CHANNELS-1:0] map_loaded;
  logic [CHANNELS-1:0] partner_have_yours;
  logic [CHANNELS-1:0][7:0] partner_bad_count;

  // round generator results
  logic [1:0] round_mode;
  logic [CHANNELS-1:0] round_bit;
  logic exit_window;
  logic flags_sent;

  // ALIGN phase
  logic [4:0] sent_aligned;
  logic sent_aligned_enough;
  logic partner_aligned;
  logic [6:0] partner_oldest;
  logic renumber_now;
  logic renumbered;
  logic partner_renumbered;
  logic buffer_clear;
  logic [11:0] align_cycles;
  logic rx_align;

  // FIFO flags
  logic [CHANNELS-1:0] fifo_flag;
  logic [CHANNELS-1:0] fifo_flag_seen;
  logic [CHANNELS-1:0] fifo_rise;
  logic fifo_masked;
  logic fifo_fault;

  // transitions
  logic disable_link;
  logic start_training;
  logic enter_align;
  logic go_active;
  logic enter_wake_align;
  logic link_was_up;
  logic exchange_done;
  logic align_fault;
  logic active_fault;
  logic [2:0] state_next;

  // find the FIFO flag edges that count
  assign fifo_flag = fifo_overflow | fifo_underflow;
  assign fifo_rise = fifo_flag & ~fifo_flag_seen;

  // count flags only in ALIGN and ACTIVE, and not while clock control masks them
  assign fifo_masked = fifo_flag_mask || (state != LINK_ALIGN && state != LINK_ACTIVE);
  assign fifo_fault = |fifo_rise && !fifo_masked;

  // exchange end and go-active rules
  assign exchange_done = state == LINK_TRAIN
                         && round_run
                         && exit_window
                         && flags_sent
                         && &map_loaded
                         && &partner_have_yours
                         && !(|frame_busy)
                         && !(|channel_failed);
  assign go_active = state == LINK_ALIGN && aligned && partner_aligned && sent_aligned_enough
                     && (!renumbered || buffer_clear)
                     && (!fresh || partner_renumbered);
  assign rx_align = rx_ctrl_valid && rx_ctrl_code == MSG_ALIGN;

  // retrain causes
  assign align_fault = align_cycles == 12'hFFF
                       || fifo_fault
                       || (!sleep_busy && (rx_bad_run || tx_retrain || retrain_pending));
  assign active_fault = sleep_fail
                        || fifo_fault
                        || (!sleep_busy && (rx_bad_run || tx_retrain || retrain_pending));

  // Requests to disable or retrain wait while clock control has the link in
  // idle entry or sleep, where link_state must stay ACTIVE.
  assign disable_link = state != LINK_DOWN && !link_enable && !sleep_busy;

  // next state
  always_comb begin
    state_next = state;
    start_training = 1'b0;
    enter_align = 1'b0;
    enter_wake_align = 1'b0;
    if (disable_link) begin
      state_next = LINK_DOWN;
    end else begin
      case (state)
        LINK_DOWN: begin
          if (settings_valid && link_enable) begin
            start_training = 1'b1;
          end
        end
        LINK_TRAIN: begin
          if (retrain_pending && !sleep_busy) begin
            start_training = 1'b1;
          end else if (exchange_done) begin
            enter_align = 1'b1;
          end
        end
        LINK_ALIGN: begin
          if (align_fault) begin
            start_training = 1'b1;
          end else if (go_active) begin
            state_next = LINK_ACTIVE;
          end
        end
        default: begin
          if (active_fault) begin
            start_training = 1'b1;
          end else if (wake_align) begin
            enter_wake_align = 1'b1;
          end
        end
      endcase
      if (start_training) begin
        state_next = LINK_TRAIN;
      end
      if (enter_align || enter_wake_align) begin
        state_next = LINK_ALIGN;
      end
    end
  end

  assign link_was_up = state == LINK_ACTIVE || (state == LINK_ALIGN && after_wake);

  // link state and events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= LINK_DOWN;
      after_wake <= 1'b0;
      fresh <= 1'b1;
      retrain_pending <= 1'b0;
      link_up <= 1'b0;
      retrain_event <= 1'b0;
      link_up_event <= 1'b0;
      link_down_event <= 1'b0;
    end else begin
      state <= state_next;
      if (enter_align) begin
        after_wake <= 1'b0;
      end else if (enter_wake_align) begin
        after_wake <= 1'b1;
      end
      if (go_active) begin
        fresh <= 1'b0;
      end
      if (start_training || state == LINK_DOWN) begin
        retrain_pending <= 1'b0;
      end else if (retrain_request) begin
        retrain_pending <= 1'b1;
      end
      link_up <= go_active;
      retrain_event <= start_training && state != LINK_DOWN;
      link_up_event <= go_active && !after_wake;
      link_down_event <= link_was_up && (start_training || disable_link);
    end
  end

  assign link_state = state;
  assign train_mode = state == LINK_TRAIN;
  assign align_mode = state == LINK_ALIGN;

  // Open the link one cycle after link_up, so that data is accepted only
  // after the renumbering loads have acted.
  assign link_active = state == LINK_ACTIVE && !link_up;
  // hold every partition in reset for the first cycles of a training
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      channel_reset <= '0;
      hold_count <= '0;
    end else if (start_training) begin
      channel_reset <= '1;
      hold_count <= '0;
    end else if (|channel_reset) begin
      hold_count <= hold_count + 3'd1;
      if (hold_count == 3'(HOLD_CYCLES - 1)) begin
        channel_reset <= '0;
      end
    end
  end

  // run rounds and decoders from the end of the hold until training ends
  always_ff @(posedge clk) begin
    if (!rst_n || start_training || state_next != LINK_TRAIN) begin
      round_run <= 1'b0;
    end else if (|channel_reset && hold_count == 3'(HOLD_CYCLES - 1)) begin
      round_run <= 1'b1;
    end
  end

  // let each FIFO write once its rx_fwd_clk domain is out of reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      train_fifo_run <= '0;
    end else begin
      train_fifo_run <= sts_rx_ready & ~channel_reset;
    end
  end

  // training rounds on every TX channel
  rtm_train_round u_round (
    .clk          (rx_path_clk),
    .rst_n        (rst_n),
    .run          (round_run),
    .mask_valid   (&sts_train_done),
    .have_yours   (&frame_decoded),
    .rx_mask      (sts_bad_mask),
    .tx_mode      (round_mode),
    .tx_broadcast (round_bit),
    .exit_window  (exit_window),
    .flags_sent   (flags_sent)
  );

  // Send quiet wires while the link is down, so that a partner still in the
  // active state sees bad flits and retrains.
  for (genvar c = 0; c < CHANNELS; c++) begin : g_tx
    assign cfg_tx_mode[c] = (state == LINK_ALIGN || state == LINK_ACTIVE) ? TX_MODE_DATA : round_mode;
    assign cfg_tx_broadcast[c] = state == LINK_TRAIN && round_bit[c];
  end

  // lane map frames, RX channel j loads TX channel 3 - j
  for (genvar j = 0; j < CHANNELS; j++) begin : g_rx
    rtm_train_decoder u_decoder (
      .clk         (rx_path_clk),
      .rst_n       (rst_n),
      .run         (round_run),
      .accept      (sts_train_done[j]),
      .slice_valid (train_slice_valid[j]),
      .slice_data  (rx_slice_data[j]),
      .map_start   (cfg_map_start[CHANNELS-1-j]),
      .map_shift   (cfg_map_shift[CHANNELS-1-j]),
      .map_bit     (cfg_map_bit[CHANNELS-1-j]),
      .busy        (frame_busy[j]),
      .decoded     (frame_decoded[j]),
      .loaded      (map_loaded[j]),
      .have_yours  (partner_have_yours[j]),
      .bad_count   (partner_bad_count[j])
    );
  end

  // Find the markers step of the partner's rounds on each RX channel. A frame
  // edge is the first rising bit after 8 slices without one, and the round is
  // seen at the eighth edge in a row that comes 16 slices after the previous
  // one. The spacing may differ by the largest deskew offset, because the
  // engine loads its offsets during the markers step.
  for (genvar j = 0; j < CHANNELS; j++) begin : g_rounds
    logic rising;
    logic frame_edge;
    logic in_step;

    assign rising = |(rx_slice_data[j] & ~slice_last[j]);
    assign frame_edge = rising && quiet_count[j] == 4'(QUIET_SLICES);
    assign in_step = edge_distance[j] >= 5'(MARKER_FRAME - 1 - MARKER_SLACK)
                     && edge_distance[j] <= 5'(MARKER_FRAME - 1 + MARKER_SLACK);

    always_ff @(posedge rx_path_clk) begin
      if (!rst_n || !round_run) begin
        slice_last[j] <= '1;
        quiet_count[j] <= '0;
        edge_distance[j] <= '1;
        marker_run[j] <= '0;
        marker_seen[j] <= 1'b0;
      end else begin
        marker_seen[j] <= 1'b0;
        if (train_slice_valid[j]) begin
          slice_last[j] <= rx_slice_data[j];
          if (rising) begin
            quiet_count[j] <= '0;
          end else if (quiet_count[j] != 4'(QUIET_SLICES)) begin
            quiet_count[j] <= quiet_count[j] + 4'd1;
          end
          if (frame_edge) begin
            edge_distance[j] <= '0;
            if (!in_step) begin
              marker_run[j] <= 4'd1;
            end else if (marker_run[j] != 4'(MARKER_RUN)) begin
              marker_run[j] <= marker_run[j] + 4'd1;
              marker_seen[j] <= marker_run[j] == 4'(MARKER_RUN - 1);
            end
          end else if (edge_distance[j] != '1) begin
            edge_distance[j] <= edge_distance[j] + 5'd1;
          end
        end
      end
    end

    // A round seen less than 896 cycles after the channel's previous one
    // means that the partner restarted or reset its training.
    always_ff @(posedge rx_path_clk) begin
      if (!rst_n || !round_run) begin
        round_distance[j] <= '1;
        round_restart[j] <= 1'b0;
      end else begin
        round_restart[j] <= marker_seen[j] && round_distance[j] < 10'(RESTART_CYCLES);
        if (marker_seen[j]) begin
          round_distance[j] <= '0;
        end else if (round_distance[j] != '1) begin
          round_distance[j] <= round_distance[j] + 10'd1;
        end
      end
    end
  end

  always_ff @(posedge rx_path_clk) begin
    if (!rst_n || !round_run) begin
      rounds_seen <= 1'b0;
      rounds_restart <= 1'b0;
    end else begin
      rounds_seen <= |marker_seen;
      rounds_restart <= |round_restart;
    end
  end

  // The four engines train on the same partner rounds, so one that has not
  // reported 1024 cycles after the first is held back by its own wires. One
  // that has not reported 2048 cycles after the partner's present rounds were
  // first seen is held back too, also when no engine reports. A restarted
  // round starts that count again.
  always_ff @(posedge clk) begin
    if (!rst_n || start_training) begin
      finish_count <= '0;
    end else if (round_run && !finish_count[FINISH_BITS] && (|sts_train_done || finish_count != '0)) begin
      finish_count <= finish_count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start_training) begin
      rounds_count <= '0;
    end else if (round_run && rounds_restart) begin
      rounds_count <= {{ROUNDS_SEEN_BITS{1'b0}}, 1'b1};
    end else if (round_run && !rounds_count[ROUNDS_SEEN_BITS] && (rounds_seen || rounds_count != '0)) begin
      rounds_count <= rounds_count + 1'b1;
    end
  end

  assign finish_late = finish_count[FINISH_BITS] || rounds_count[ROUNDS_SEEN_BITS];

  // A failed channel keeps the link in training. Channel c fails on its own
  // RX count, on an RX engine that is late, or on the partner's count for TX
  // channel c.
  always_ff @(posedge clk) begin
    if (!rst_n || start_training) begin
      channel_failed <= '0;
    end else if (round_run) begin
      for (int c = 0; c < CHANNELS; c++) begin
        channel_failed[c] <= (sts_train_done[c] && sts_bad_count[c] > 8'(MAX_BAD_WIRES))
                             || (finish_late && !sts_train_done[c])
                             || (frame_decoded[CHANNELS-1-c]
                                 && partner_bad_count[CHANNELS-1-c] > 8'(MAX_BAD_WIRES));
      end
    end
  end

  // FIFO flag edges and the status kept since the last training
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_flag_seen <= '0;
      fifo_error <= '0;
    end else begin
      fifo_flag_seen <= fifo_flag;

      // An unmasked FIFO flag starts a training in the cycle that it rises,
      // so it is kept as the training's cause until the link is up again.
      if (start_training) begin
        fifo_error <= fifo_masked ? '0 : fifo_rise;
      end else if (link_up_event) begin
        fifo_error <= '0;
      end else if (!fifo_masked) begin
        fifo_error <= fifo_error | fifo_rise;
      end
    end
  end

  assign sent_aligned_enough = sent_aligned == 5'(ALIGN_SENT_MIN);

  // Keep sending ALIGN through the link_up cycle. The flit loaded in that
  // cycle still carries the acknowledgment from before the renumbering, and
  // the partner ignores reports in ALIGN flits.
  logic send_align;
  logic [7:0] align_count;
  logic [31:0] align_fields;
  logic [6:0] expect_field;

  assign send_align = state == LINK_ALIGN || link_up;
  assign tx_ctrl_code = send_align ? MSG_ALIGN : MSG_IDLE;
  assign tx_ctrl_count = send_align ? align_count : 8'h00;
  assign tx_ctrl_fields = send_align ? align_fields : 32'h0000_0000;

  // Take E from a renumbering load in this cycle. The renumbered flag can go
  // out in the flit after the first load, and that flit must carry the new E.
  assign expect_field = rx_expect_load ? rx_expect_value : rx_recv_num + 7'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      align_fields <= '0;
    end else begin
      align_fields <= {tx_seq_state, 1'b0, expect_field, 5'b0,
                       renumbered && buffer_clear, fresh, aligned};
    end
  end

  // count ALIGN flits and those sent with the aligned flag
  always_ff @(posedge clk) begin
    if (!rst_n || enter_align || enter_wake_align) begin
      align_count <= '0;
      sent_aligned <= '0;
    end else if (send_align && tx_ctrl_sent && !cc_ctrl_valid) begin
      align_count <= align_count + 8'd1;
      if (align_fields[0] && !sent_aligned_enough) begin
        sent_aligned <= sent_aligned + 5'd1;
      end
    end
  end

  // keep the last ALIGN fields received with a good CRC
  always_ff @(posedge clk) begin
    if (!rst_n || enter_align || enter_wake_align) begin
      partner_aligned <= 1'b0;
    end else if (state == LINK_ALIGN && rx_align && rx_ctrl_fields[0]) begin
      partner_aligned <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partner_oldest <= '0;
    end else if (state == LINK_ALIGN && rx_align) begin
      partner_oldest <= rx_ctrl_fields[22:16];
    end
  end

  // renumber events
  assign renumber_now = state == LINK_ALIGN && rx_align && rx_ctrl_fields[1];
  assign buffer_clear = rx_buffer_count == 7'd0;

  // Clear the renumber flags outside ALIGN, so that the first ALIGN flit of
  // the next phase cannot carry a stale renumbered flag.
  always_ff @(posedge clk) begin
    if (!rst_n || state != LINK_ALIGN) begin
      renumbered <= 1'b0;
      partner_renumbered <= 1'b0;
    end else if (rx_align) begin
      if (rx_ctrl_fields[1]) begin
        renumbered <= 1'b1;
      end
      if (rx_ctrl_fields[2]) begin
        partner_renumbered <= 1'b1;
      end
    end
  end

  // Ignore the acknowledgment of every ALIGN flit. Until a side has renumbered,
  // its reports may lie in the other numbering, and it sends only ALIGN flits
  // until then.
  logic align_in_check;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      align_in_check <= 1'b0;
    end else begin
      align_in_check <= rx_flit_valid && !rx_flit[SEQ_LSB+7] && rx_flit[23:0] == {MSG_ALIGN, CTRL_MAGIC};
    end
  end

  assign ack_enable = (state == LINK_ALIGN || state == LINK_ACTIVE) && !align_in_check;

  // ALIGN timeout
  always_ff @(posedge clk) begin
    if (!rst_n || state != LINK_ALIGN) begin
      align_cycles <= '0;
    end else begin
      align_cycles <= align_cycles + 12'd1;
    end
  end

  // Renumber on every ALIGN flit with the partner's fresh flag, and at link-up
  // when this side is fresh. The expected number becomes the partner's oldest
  // undelivered one, and D steps back over the flits still buffered.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_expect_load <= 1'b0;
      rx_deliv_load <= 1'b0;
      rx_expect_value <= '0;
    end else begin
      rx_expect_load <= renumber_now || (go_active && fresh);
      rx_deliv_load <= renumber_now || (go_active && fresh);
      if (renumber_now) begin
        rx_expect_value <= rx_ctrl_fields[22:16];
      end else if (go_active) begin
        rx_expect_value <= partner_oldest;
      end
    end
  end

  assign rx_deliv_value = rx_expect_value - 7'd1 - rx_buffer_count;

endmodule
