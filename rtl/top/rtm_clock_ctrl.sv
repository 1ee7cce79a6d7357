// Clock control

module rtm_clock_ctrl
  import rtm_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // settings
  input  logic                sleep_enable,
  input  logic [15:0]         idle_cycles,
  input  logic                wake_request_sw,

  // quiescence
  input  logic [2:0]          link_state,
  input  logic                land_valid,
  input  logic                tx_idle,
  input  logic [6:0]          rx_buffer_count,
  input  logic                credit_pending,

  // sleep messages
  input  logic                rx_ctrl_valid,
  input  logic [7:0]          rx_ctrl_code,
  input  logic                rx_crc_error,
  input  logic                tx_ctrl_sent,
  output logic                cc_ctrl_valid,
  output logic [7:0]          cc_ctrl_code,
  output logic                tx_hold,

  // channel align and FIFOs
  input  logic [CHANNELS-1:0] sleep_done_seen,
  input  logic                aligned,
  output logic                sleep_armed,
  output logic                drain_fifos,
  output logic [CHANNELS-1:0] fifo_stop_arm,
  output logic                fifo_flag_mask,

  // training
  output logic                sleep_busy,
  output logic                wake_align,
  output logic                sleep_fail,

  // regions
  input  logic [CHANNELS-1:0] wake_request,
  output logic [CHANNELS-1:0] gate_enable,
  output logic                tx_path_enable,
  output logic                rx_path_enable,
  output logic [CHANNELS-1:0] cc_fifo_run,

  // status
  output logic                asleep,
  output logic [2:0]          status_state,
  output logic [17:0]         wake_log,
  output logic                wake_log_valid,

  // flit_out credits
  input  logic                flit_out_credit,
  input  logic                flit_out_take,
  output logic [7:0]          out_credit_count
);

  localparam int REGIONS = CHANNELS + 2;
  localparam int REGION_TX = 0;
  localparam int REGION_RX = CHANNELS + 1;

  localparam logic [3:0] ARM_WAIT_CYCLES = 4'd8;
  // 16 IDLE flits, then two more loads so that the last one has passed T5
  // and T6 before the channel gate closes
  localparam logic [4:0] FLUSH_LOADS = 5'd18;

  typedef enum logic [3:0] {
    PHASE_RUN,
    PHASE_REQUEST,
    PHASE_ANSWER,
    PHASE_ARM_WAIT,
    PHASE_SEND_DONE,
    PHASE_FLUSH,
    PHASE_GATE,
    PHASE_ASLEEP,
    PHASE_WAKE
  } phase_t;

  phase_t phase;
  phase_t phase_next;
  logic fail_now;

  logic quiescent;
  logic [15:0] idle_count;
  logic idle_reached;
  logic idle_expired;

  logic msg_request;
  logic msg_ack;
  logic msg_done;
  logic msg_other;
  logic crc_error;
  logic late_fault;

  logic [3:0] arm_count;
  logic [4:0] flush_count;
  logic [9:0] stall_count;
  logic stalled;
  logic [CHANNELS-1:0] seen_q;
  logic new_seen;

  logic armed_next;
  logic drain_next;
  logic handover_next;
  logic hold_next;
  logic wake_pending;
  logic [6:0] asleep_cycles;
  logic activity;
  logic wake_go;
  logic wake_done;

  logic [REGIONS-1:0] region_on;
  logic [REGIONS-1:0] region_open;
  logic [REGIONS-1:0] region_off;
  logic [REGIONS-1:0] region_turn_on;
  logic [REGIONS-1:0] region_enable;
  logic regions_want_on;
  logic [2:0] wake_offset;

  logic aligned_q;
  logic mask_release;

  // Quiescence and idle count. The cycle after sleep_fail or wake_align is
  // never quiescent, because link_state leaves ACTIVE only one cycle later.
  assign quiescent = tx_idle
                     && !land_valid
                     && rx_buffer_count == 7'd0
                     && !credit_pending
                     && sleep_enable
                     && link_state == LINK_ACTIVE
                     && !sleep_fail
                     && !wake_align;

  always_ff @(posedge clk) begin
    if (!rst_n || phase != PHASE_RUN || !quiescent) begin
      idle_count <= '0;
      idle_reached <= 1'b0;
    end else begin
      if (idle_count != 16'hFFFF) begin
        idle_count <= idle_count + 16'd1;
      end
      idle_reached <= idle_count >= idle_cycles;
    end
  end

  assign idle_expired = quiescent && idle_reached;

  // Register the received messages, which arrive from the RX check at
  // mid-strip. Reacting one cycle later costs nothing in the handshake.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      msg_request <= 1'b0;
      msg_ack <= 1'b0;
      msg_done <= 1'b0;
      msg_other <= 1'b0;
      crc_error <= 1'b0;
    end else begin
      msg_request <= rx_ctrl_valid && rx_ctrl_code == MSG_SLEEP_REQ;
      msg_ack <= rx_ctrl_valid && rx_ctrl_code == MSG_SLEEP_ACK;
      msg_done <= rx_ctrl_valid && rx_ctrl_code == MSG_SLEEP_DONE;
      msg_other <= rx_ctrl_valid
                   && rx_ctrl_code != MSG_IDLE
                   && rx_ctrl_code != MSG_SLEEP_REQ
                   && rx_ctrl_code != MSG_SLEEP_ACK
                   && rx_ctrl_code != MSG_SLEEP_DONE;
      crc_error <= rx_crc_error;
    end
  end

  // From SLEEP_ACK on the partner no longer requests, so a SLEEP_REQ there
  // is a fault like any other message.
  assign late_fault = crc_error || msg_other || msg_request || stalled;

  // Register the activity cause. wake_request comes from the partitions, and
  // the wake decision goes straight back to their gate enables.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      activity <= 1'b0;
    end else begin
      activity <= asleep_cycles[6] && |wake_request;
    end
  end

  // wake causes
  assign wake_go = phase == PHASE_ASLEEP && (wake_pending || land_valid || wake_request_sw || activity);

  // next phase
  always_comb begin
    phase_next = phase;
    fail_now = 1'b0;
    case (phase)
      PHASE_RUN: begin
        if (msg_request && quiescent) begin
          phase_next = PHASE_ANSWER;
        end else if (idle_expired) begin
          phase_next = PHASE_REQUEST;
        end
      end
      PHASE_REQUEST: begin
        if (crc_error || msg_other || msg_done) begin
          fail_now = 1'b1;
        end else if (msg_ack) begin
          phase_next = PHASE_ARM_WAIT;
        end else if (msg_request && quiescent) begin
          // Both sides requested. Answer as well, and each side then takes
          // the other's SLEEP_ACK as the requester would.
          phase_next = PHASE_ANSWER;
        end else if (!quiescent || wake_request_sw) begin
          phase_next = PHASE_RUN;
        end
      end
      PHASE_ANSWER: begin
        if (crc_error || msg_other || stalled) begin
          fail_now = 1'b1;
        end else if (msg_ack || msg_done) begin
          // SLEEP_ACK here means that both sides asked. Arming now would
          // reach the write sides after a SLEEP_DONE that follows the
          // partner's SLEEP_ACK closely, so this side drains instead.
          phase_next = PHASE_SEND_DONE;
        end
      end
      PHASE_ARM_WAIT: begin
        if (late_fault) begin
          fail_now = 1'b1;
        end else if (arm_count == ARM_WAIT_CYCLES) begin
          phase_next = PHASE_SEND_DONE;
        end
      end
      PHASE_SEND_DONE: begin
        if (late_fault) begin
          fail_now = 1'b1;
        end else if (tx_ctrl_sent) begin
          phase_next = PHASE_FLUSH;
        end
      end
      PHASE_FLUSH: begin
        if (late_fault) begin
          fail_now = 1'b1;
        end else if (tx_ctrl_sent && flush_count == FLUSH_LOADS - 5'd1) begin
          phase_next = PHASE_GATE;
        end
      end
      PHASE_GATE: begin
        if (late_fault) begin
          fail_now = 1'b1;
        end else if (region_on[CHANNELS:1] == '0) begin
          phase_next = PHASE_ASLEEP;
        end
      end
      PHASE_ASLEEP: begin
        if (wake_go) begin
          phase_next = PHASE_WAKE;
        end
      end
      PHASE_WAKE: begin
        if (&region_on) begin
          phase_next = PHASE_RUN;
        end
      end
      default: begin
        phase_next = PHASE_RUN;
      end
    endcase
    if (fail_now) begin
      phase_next = PHASE_RUN;
    end
  end

  assign armed_next = phase_next == PHASE_ANSWER
                      || phase_next == PHASE_ARM_WAIT
                      || phase_next == PHASE_SEND_DONE
                      || phase_next == PHASE_FLUSH
                      || phase_next == PHASE_GATE
                      || phase_next == PHASE_ASLEEP;
  assign wake_done = phase == PHASE_WAKE && phase_next == PHASE_RUN;

  // The partner may still give up its request and send data after this side
  // has answered, so an answering side never arms its SLEEP_DONE detectors.
  // It waits for the partner's SLEEP_DONE with a good CRC, or in a collision
  // for its SLEEP_ACK, then stops its FIFO write sides and reads them empty.
  assign drain_next = (phase == PHASE_ANSWER || drain_fifos)
                      && (phase_next == PHASE_SEND_DONE
                          || phase_next == PHASE_FLUSH
                          || phase_next == PHASE_GATE
                          || phase_next == PHASE_ASLEEP);

  // Training leaves ACTIVE one edge after wake_align or sleep_fail, so keep
  // data flits back and STATUS unchanged until it has.
  assign handover_next = wake_done || fail_now;
  assign hold_next = armed_next || phase_next == PHASE_WAKE || handover_next;

  // phase and its registered outputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASE_RUN;
      sleep_busy <= 1'b0;
      tx_hold <= 1'b0;
      sleep_armed <= 1'b0;
      drain_fifos <= 1'b0;
      asleep <= 1'b0;
      sleep_fail <= 1'b0;
      wake_align <= 1'b0;
    end else begin
      phase <= phase_next;
      sleep_busy <= phase_next != PHASE_RUN;
      tx_hold <= hold_next;
      sleep_armed <= armed_next && phase_next != PHASE_ANSWER && !drain_next;
      drain_fifos <= drain_next;
      asleep <= phase_next == PHASE_ASLEEP;
      sleep_fail <= fail_now;
      wake_align <= wake_done;
    end
  end

  assign fifo_stop_arm = {CHANNELS{sleep_armed}};

  // control flit requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cc_ctrl_valid <= 1'b0;
      cc_ctrl_code <= MSG_IDLE;
    end else begin
      cc_ctrl_valid <= phase_next != PHASE_RUN && phase_next != PHASE_ASLEEP && phase_next != PHASE_WAKE;
      case (phase_next)
        PHASE_REQUEST: cc_ctrl_code <= MSG_SLEEP_REQ;
        PHASE_ANSWER: cc_ctrl_code <= MSG_SLEEP_ACK;
        PHASE_SEND_DONE: cc_ctrl_code <= MSG_SLEEP_DONE;
        default: cc_ctrl_code <= MSG_IDLE;
      endcase
    end
  end

  // link state as STATUS reports it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_state <= LINK_DOWN;
    end else begin
      case (phase_next)
        PHASE_RUN: begin
          if (!handover_next && !wake_align && !sleep_fail) begin
            status_state <= link_state;
          end
        end
        PHASE_ASLEEP: status_state <= LINK_ASLEEP;
        PHASE_WAKE: status_state <= LINK_WAKE;
        default: status_state <= LINK_SLEEP_ENTRY;
      endcase
    end
  end

  // wait for the arm to reach rx_fwd_clk
  always_ff @(posedge clk) begin
    if (!rst_n || !sleep_armed) begin
      arm_count <= '0;
    end else if (arm_count != ARM_WAIT_CYCLES) begin
      arm_count <= arm_count + 4'd1;
    end
  end

  // count flush loads
  always_ff @(posedge clk) begin
    if (!rst_n || phase != PHASE_FLUSH) begin
      flush_count <= '0;
    end else if (tx_ctrl_sent) begin
      flush_count <= flush_count + 5'd1;
    end
  end

  // Time out once armed. A requester waits without limit, because a partner
  // with sleep disabled ignores SLEEP_REQ and the link is still healthy.
  assign new_seen = |(sleep_done_seen & ~seen_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen_q <= '0;
      stall_count <= '0;
      stalled <= 1'b0;
    end else begin
      seen_q <= sleep_done_seen;
      if (!armed_next || phase == PHASE_ASLEEP || phase_next != phase || new_seen) begin
        stall_count <= '0;
        stalled <= 1'b0;
      end else begin
        stall_count <= stall_count + 10'd1;
        stalled <= stall_count == 10'h3FE;
      end
    end
  end

  // Keep a wake cause seen after the handshake has passed the point of no
  // return, and act on it as soon as the side is asleep.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wake_pending <= 1'b0;
    end else begin
      wake_pending <= armed_next && (wake_pending || land_valid || wake_request_sw);
    end
  end

  // count cycles asleep before activity counts
  always_ff @(posedge clk) begin
    if (!rst_n || phase != PHASE_ASLEEP) begin
      asleep_cycles <= '0;
    end else if (!asleep_cycles[6]) begin
      asleep_cycles <= asleep_cycles + 7'd1;
    end
  end

  // Close channel c once it has shown SLEEP_DONE or been read empty and the
  // flush has left, then both flit paths. Regions open again one per cycle,
  // lowest index first, which gives the wake order TX path, channels 0 to 3,
  // RX path.
  always_comb begin
    region_off = '0;
    if (phase == PHASE_GATE && phase_next == PHASE_GATE) begin
      region_off[CHANNELS:1] = sleep_done_seen;
    end
    if (phase == PHASE_GATE && phase_next == PHASE_ASLEEP) begin
      region_off[REGION_TX] = 1'b1;
      region_off[REGION_RX] = 1'b1;
    end
  end

  // A flit opens the TX gate straight from the landing register, so on a
  // flit wake the TX path and channel 0 are turned on in the same cycle.
  assign region_open = region_on | (REGIONS'(land_valid) << REGION_TX);
  assign regions_want_on = !(phase == PHASE_GATE || (phase == PHASE_ASLEEP && !wake_go));
  assign region_turn_on = regions_want_on ? ((~region_open & (region_open + 6'd1)) | (region_open & ~region_on)) : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      region_on <= '1;
    end else begin
      region_on <= (region_on & ~region_off) | region_turn_on;
    end
  end

  // Drive a turned-on region's enable in the same cycle, since every gate
  // retimes its enable. Closing still waits for region_on, which keeps the
  // flush timing of the channels.
  assign region_enable = region_on | region_turn_on;
  assign tx_path_enable = region_enable[REGION_TX];
  assign gate_enable = region_enable[CHANNELS:1];
  assign rx_path_enable = region_enable[REGION_RX];
  assign cc_fifo_run = region_on[CHANNELS:1] & ~{CHANNELS{drain_fifos}};

  // Log the cycle in which each gate opens, counted from the TX path. A
  // region turned on now opens in the next cycle, except the TX path on a
  // flit, whose gate is already open.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wake_offset <= '0;
    end else if (wake_go) begin
      wake_offset <= land_valid ? 3'd2 : 3'd1;
    end else if (phase == PHASE_WAKE && wake_offset != 3'd7) begin
      wake_offset <= wake_offset + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wake_log <= '0;
      wake_log_valid <= 1'b0;
    end else begin
      for (int r = 0; r < REGIONS; r++) begin
        if (region_turn_on[r] && wake_go) begin
          wake_log[3*r +: 3] <= 3'(land_valid && r != REGION_TX);
        end else if (region_turn_on[r] && phase == PHASE_WAKE) begin
          wake_log[3*r +: 3] <= wake_offset;
        end
      end
      if (wake_go) begin
        wake_log_valid <= 1'b0;
      end else if (wake_done) begin
        wake_log_valid <= 1'b1;
      end
    end
  end

  // Mask FIFO flags from SLEEP_ACK until lockstep reads start again after the
  // wake, or until training takes over.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aligned_q <= 1'b0;
    end else begin
      aligned_q <= aligned;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || fail_now) begin
      fifo_flag_mask <= 1'b0;
      mask_release <= 1'b0;
    end else if (armed_next) begin
      fifo_flag_mask <= 1'b1;
      mask_release <= 1'b0;
    end else if (wake_done) begin
      mask_release <= 1'b1;
    end else if (mask_release && ((aligned && !aligned_q) || link_state == LINK_TRAIN || link_state == LINK_DOWN)) begin
      fifo_flag_mask <= 1'b0;
      mask_release <= 1'b0;
    end
  end

  rtm_credit_counter u_credits (
    .clk    (clk),
    .rst_n  (rst_n),
    .credit (flit_out_credit),
    .take   (flit_out_take),
    .count  (out_credit_count)
  );

endmodule
