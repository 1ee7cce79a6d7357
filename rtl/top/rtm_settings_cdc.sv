// Settings handshake, fabric_clk to core_clk

module rtm_settings_cdc
  import rtm_pkg::*;
  import rtm_ahb_pkg::*;
(
  // fabric side
  input  logic                           fabric_clk,
  input  logic                           ahb_hresetn,
  input  logic                           launch,
  input  logic [2:0]                     launch_id,
  input  logic [4:0]                     launch_index,
  input  logic [31:0]                    launch_data,
  output logic                           busy,

  // core side
  input  logic                           core_clk,
  input  logic                           core_rst_n,
  input  logic                           ahb_in_reset,
  input  logic                           rx_path_clk,
  input  logic                           rx_path_open,
  output logic                           settings_valid,
  output logic                           link_enable,
  output logic                           sleep_enable,
  output logic [15:0]                    idle_cycles,
  output logic [CHANNELS-1:0][WIRES-1:0] force_mask,
  output logic                           retrain_request,
  output logic                           wake_request_sw
);

  logic request;
  logic [2:0] message_id;
  logic [4:0] message_index;
  logic [31:0] message_data;
  logic ack_fabric;

  logic request_core;
  logic ack;
  logic pending;
  logic map_message;
  logic take;
  logic replay_started;
  logic [1:0] map_channel;
  logic [2:0] map_word;
  logic [CHANNELS-1:0][WIRES-1:0] mask_copy;

  // The acknowledge synchronizer has no reset. It must keep tracking the core
  // side through an AHB reset, so that a request in flight is still seen as
  // busy.
  rtm_sync u_ack_sync (
    .clk   (fabric_clk),
    .rst_n (1'b1),
    .d     (ack),
    .q     (ack_fabric)
  );

  assign busy = request != ack_fabric;

  // The request toggle has no reset, as the acknowledge keeps its value
  // through a core reset. Resetting either side alone would leave the two out
  // of step.
  always_ff @(posedge fabric_clk) begin
    if (ahb_hresetn && launch && !busy) begin
      request <= !request;
    end
  end

  // Keep the message while a request is in flight through an AHB reset,
  // because the core side samples it only after the toggle has crossed.
  always_ff @(posedge fabric_clk) begin
    if (!ahb_hresetn && !busy) begin
      message_id <= SET_NONE;
      message_index <= '0;
      message_data <= '0;
    end else if (ahb_hresetn && launch && !busy) begin
      message_id <= launch_id;
      message_index <= launch_index;
      message_data <= launch_data;
    end
  end

  // core side: take one message per toggle
  // The request synchronizer does not take the core reset, because a cleared
  // stage would look like a new request after the reset.
  rtm_sync u_request_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (request),
    .q     (request_core)
  );

  // Hold a SET_MAP message while the RX flit path is gated, because the mask
  // copy is clocked there. The acknowledge stays low until it is taken.
  assign pending = request_core != ack;
  assign map_message = message_id == SET_MAP;
  assign take = pending && (!map_message || rx_path_open);
  assign map_channel = message_index[1:0];
  assign map_word = message_index[4:2];

  // A core reset holds the acknowledge, so a message in flight is taken after
  // it. With both resets held the core side acknowledges without applying,
  // which drops the message and pairs the toggles from any start.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      if (ahb_in_reset) begin
        ack <= request_core;
      end
    end else if (take) begin
      ack <= request_core;
    end
  end

  // applied copy, back to the register defaults on core reset
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      link_enable <= 1'b1;
      sleep_enable <= 1'b1;
      idle_cycles <= IDLE_CYCLES_DEFAULT;
    end else if (take && message_id == SET_CTRL) begin
      link_enable <= message_data[0];
      sleep_enable <= message_data[1];
    end else if (take && message_id == SET_IDLE_CYCLES) begin
      idle_cycles <= message_data[15:0];
    end
  end

  // The RX flit-path gate opens during a core reset, so the mask copy still
  // sees the reset.
  for (genvar c = 0; c < CHANNELS; c++) begin : g_mask
    always_ff @(posedge rx_path_clk) begin
      if (!core_rst_n) begin
        mask_copy[c] <= '0;
      end else if (take && map_message && map_channel == 2'(c)) begin
        case (map_word)
          3'd0: mask_copy[c][31:0] <= message_data;
          3'd1: mask_copy[c][63:32] <= message_data;
          3'd2: mask_copy[c][95:64] <= message_data;
          3'd3: mask_copy[c][127:96] <= message_data;
          3'd4: mask_copy[c][135:128] <= message_data[7:0];
          default: begin
          end
        endcase
      end
    end

    assign force_mask[c] = mask_copy[c];
  end

  // A replay cut short by a core reset can still deliver its end afterwards.
  // The end therefore counts only after a replay start taken since the reset,
  // and the CTRL pulses wait for settings_valid.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      replay_started <= 1'b0;
      settings_valid <= 1'b0;
    end else if (take && message_id == SET_REPLAY_START) begin
      replay_started <= 1'b1;
    end else if (take && message_id == SET_REPLAY_END && replay_started) begin
      settings_valid <= 1'b1;
    end
  end

  // CTRL write pulses. A SET_MAP message held back by the gated RX flit
  // path also asks for a wake, so that the handshake always completes.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      retrain_request <= 1'b0;
      wake_request_sw <= 1'b0;
    end else begin
      retrain_request <= take && message_id == SET_CTRL && message_data[2] && settings_valid;
      wake_request_sw <= (take && message_id == SET_CTRL && message_data[3] && settings_valid)
                         || (pending && map_message && !rx_path_open);
    end
  end

endmodule
