// Status handshake, core_clk to fabric_clk

module rtm_status_cdc
  import rtm_pkg::*;
(
  // fabric side
  input  logic                           fabric_clk,
  input  logic                           ahb_hresetn,
  input  logic [4:0]                     map_index,
  input  logic [1:0]                     count_channel,
  input  logic [7:0]                     count_wire,
  output logic                           snapshot_valid,
  output logic [2:0]                     snapshot_state,
  output logic                           snapshot_asleep,
  output logic [CHANNELS-1:0]            snapshot_failed,
  output logic [CHANNELS-1:0]            snapshot_fifo_error,
  output logic [15:0]                    snapshot_crc_added,
  output logic [15:0]                    snapshot_rewinds_added,
  output logic [15:0]                    snapshot_retrains_added,
  output logic [17:0]                    snapshot_wake_log,
  output logic                           snapshot_wake_valid,
  output logic [31:0]                    snapshot_mask,
  output logic [7:0]                     snapshot_count,
  output logic                           snapshot_settings_lost,
  output logic [3:0]                     snapshot_events,

  // core side
  input  logic                           core_clk,
  input  logic                           core_rst_n,
  input  logic                           ahb_in_reset,
  input  logic [2:0]                     status_state,
  input  logic                           asleep,
  input  logic [CHANNELS-1:0]            channel_failed,
  input  logic [CHANNELS-1:0]            fifo_error,
  input  logic                           rx_crc_error,
  input  logic                           tx_rewind,
  input  logic                           retrain_event,
  input  logic                           link_up_event,
  input  logic                           link_down_event,
  input  logic [17:0]                    wake_log,
  input  logic                           wake_log_valid,
  input  logic [CHANNELS-1:0][WIRES-1:0] sts_bad_mask,
  input  logic [CHANNELS-1:0][7:0]       sts_error_count,
  input  logic                           settings_valid,
  output logic [7:0]                     cfg_count_index
);

  logic request;
  logic primed;
  logic [4:0] request_map_index;
  logic [1:0] request_count_channel;
  logic [7:0] request_count_wire;
  logic ack_fabric;
  logic answered;

  logic request_core;
  logic ack;
  logic capture;
  logic [CHANNELS-1:0] failed_q;
  logic [CHANNELS-1:0] fifo_error_q;
  logic [3:0] new_events;
  logic [3:0] events_pending;
  logic [15:0] crc_delta;
  logic [15:0] rewind_delta;
  logic [15:0] retrain_delta;
  logic [CHANNELS-1:0][31:0] channel_words;
  logic [31:0] mask_word;

  function automatic logic [15:0] count_event(input logic [15:0] count, input logic event_seen);
    if (event_seen && count != 16'hFFFF) begin
      return count + 16'd1;
    end
    return count;
  endfunction

  // Not reset by ahb_hresetn, so that after an AHB reset the fabric side
  // still knows whether the core has answered.
  rtm_sync u_ack_sync (
    .clk   (fabric_clk),
    .rst_n (1'b1),
    .d     (ack),
    .q     (ack_fabric)
  );

  assign answered = request == ack_fabric;

  // Request again as soon as the core answers. An AHB reset holds the toggle
  // and the request fields, so a request in flight stays paired with its
  // answer. That answer, the first after the reset, is dropped, because its
  // counts may have been taken before.
  always_ff @(posedge fabric_clk) begin
    if (!ahb_hresetn) begin
      primed <= 1'b0;
    end else if (answered) begin
      primed <= 1'b1;
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (ahb_hresetn && answered) begin
      request <= !request;
      request_map_index <= map_index;
      request_count_channel <= count_channel;
      request_count_wire <= count_wire;
    end
  end

  assign snapshot_valid = answered && primed;

  // core side
  // A core reset alone holds the acknowledge and stops the captures, so the
  // toggles stay paired. With both resets held the core side still captures,
  // so the handshake starts in step from any power-up state.
  rtm_sync u_request_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (request),
    .q     (request_core)
  );

  assign capture = (core_rst_n || ahb_in_reset) && request_core != ack;

  always_ff @(posedge core_clk) begin
    if (capture) begin
      ack <= request_core;
    end
  end

  // collect events until the next snapshot takes them
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      failed_q <= '0;
      fifo_error_q <= '0;
    end else begin
      failed_q <= channel_failed;
      fifo_error_q <= fifo_error;
    end
  end

  assign new_events = {link_up_event, |(fifo_error & ~fifo_error_q), |(channel_failed & ~failed_q), link_down_event};

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      events_pending <= '0;
      crc_delta <= '0;
      rewind_delta <= '0;
      retrain_delta <= '0;
    end else if (capture) begin
      events_pending <= new_events;
      crc_delta <= {15'd0, rx_crc_error};
      rewind_delta <= {15'd0, tx_rewind};
      retrain_delta <= {15'd0, retrain_event};
    end else begin
      events_pending <= events_pending | new_events;
      crc_delta <= count_event(crc_delta, rx_crc_error);
      rewind_delta <= count_event(rewind_delta, tx_rewind);
      retrain_delta <= count_event(retrain_delta, retrain_event);
    end
  end

  // select the mask word and the error count
  // Each channel's word is selected first, so that its mux can be placed
  // beside the partition and only four words cross the strip.
  for (genvar c = 0; c < CHANNELS; c++) begin : g_mask_word
    always_comb begin
      case (request_map_index[4:2])
        3'd0: channel_words[c] = sts_bad_mask[c][31:0];
        3'd1: channel_words[c] = sts_bad_mask[c][63:32];
        3'd2: channel_words[c] = sts_bad_mask[c][95:64];
        3'd3: channel_words[c] = sts_bad_mask[c][127:96];
        3'd4: channel_words[c] = {24'd0, sts_bad_mask[c][135:128]};
        default: channel_words[c] = '0;
      endcase
    end
  end

  assign mask_word = channel_words[request_map_index[1:0]];

  // Take the snapshot. The snapshot registers have no reset, because an
  // answer in flight across a core reset must carry what was captured. The
  // settings show as lost only once the core side has left its reset, so the
  // replay does not start while the core side is held in reset.
  always_ff @(posedge core_clk) begin
    if (capture) begin
      snapshot_state <= status_state;
      snapshot_asleep <= asleep;
      snapshot_failed <= channel_failed;
      snapshot_fifo_error <= fifo_error;
      snapshot_crc_added <= crc_delta;
      snapshot_rewinds_added <= rewind_delta;
      snapshot_retrains_added <= retrain_delta;
      snapshot_wake_log <= wake_log;
      snapshot_wake_valid <= wake_log_valid;
      snapshot_mask <= mask_word;
      snapshot_count <= sts_error_count[request_count_channel];
      snapshot_settings_lost <= core_rst_n && !settings_valid;
      snapshot_events <= events_pending;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cfg_count_index <= '0;
    end else if (capture) begin
      cfg_count_index <= request_count_wire;
    end
  end

endmodule
