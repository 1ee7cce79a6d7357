// AHB-Lite registers

module rtm_ahb_regs
  import rtm_pkg::*;
  import rtm_ahb_pkg::*;
(
  // AHB-Lite slave
  input  logic                           fabric_clk,
  input  logic                           ahb_hresetn,
  input  logic                           ahb_hsel,
  /* verilator lint_off UNUSEDSIGNAL */
  // Every transfer is taken as one aligned word, and SEQ is handled as NONSEQ.
  input  logic [11:0]                    ahb_haddr,
  input  logic [1:0]                     ahb_htrans,
  input  logic [2:0]                     ahb_hsize,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                           ahb_hwrite,
  input  logic                           ahb_hready,
  input  logic [31:0]                    ahb_hwdata,
  output logic                           ahb_hreadyout,
  output logic                           ahb_hresp,
  output logic [31:0]                    ahb_hrdata,
  output logic                           ahb_irq,

  // core domain
  input  logic                           core_clk,
  input  logic                           core_rst_n,
  input  logic                           rx_path_clk,
  input  logic                           rx_path_open,

  // status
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
  output logic [7:0]                     cfg_count_index,

  // applied settings
  output logic                           settings_valid,
  output logic                           link_enable,
  output logic                           sleep_enable,
  output logic [15:0]                    idle_cycles,
  output logic [CHANNELS-1:0][WIRES-1:0] force_mask,
  output logic                           retrain_request,
  output logic                           wake_request_sw
);

  // replay order: start, CTRL, IDLE_CYCLES, 20 map words, end
  localparam logic [4:0] ITEM_START = 5'd0;
  localparam logic [4:0] ITEM_CTRL = 5'd1;
  localparam logic [4:0] ITEM_IDLE_CYCLES = 5'd2;
  localparam logic [4:0] ITEM_FIRST_MAP = 5'd3;
  localparam logic [4:0] ITEM_END = 5'd23;

  typedef enum logic [1:0] {
    REPLAY_IDLE,
    REPLAY_SEND,
    REPLAY_SETTLE
  } replay_t;

  // data phase
  logic access_valid;
  logic access_write;
  logic [9:0] access_word;
  logic map_word_ok;
  logic settings_write;
  logic write_done;
  logic [31:0] read_data;

  // registers
  logic ctrl_link_enable;
  logic ctrl_sleep_enable;
  logic [15:0] idle_cycles_setting;
  logic [3:0] irq_status;
  logic [3:0] irq_enable;
  logic [4:0] map_index;
  logic [1:0] count_channel;
  logic [7:0] count_wire;
  logic [WIRES-1:0] map_mask [CHANNELS];
  logic [3:0] irq_clear;

  // status shadows
  logic [11:0] status_shadow;
  logic [15:0] crc_errors;
  logic [15:0] rewinds;
  logic [15:0] retrains;
  logic [17:0] wake_log_shadow;
  logic wake_valid_shadow;
  logic [31:0] mask_shadow;
  logic [7:0] count_shadow;

  // status handshake
  logic snapshot_valid;
  logic [2:0] snapshot_state;
  logic snapshot_asleep;
  logic [CHANNELS-1:0] snapshot_failed;
  logic [CHANNELS-1:0] snapshot_fifo_error;
  logic [15:0] snapshot_crc_added;
  logic [15:0] snapshot_rewinds_added;
  logic [15:0] snapshot_retrains_added;
  logic [17:0] snapshot_wake_log;
  logic snapshot_wake_valid;
  logic [31:0] snapshot_mask;
  logic [7:0] snapshot_count;
  logic snapshot_settings_lost;
  logic [3:0] snapshot_events;

  // handshakes
  logic ahb_reset_fabric;
  logic ahb_in_reset;

  // settings handshake
  logic settings_busy;
  logic ahb_launch;
  logic replay_launch;
  logic launch;
  logic [2:0] launch_id;
  logic [4:0] launch_index;
  logic [31:0] launch_data;
  replay_t replay_state;
  logic [4:0] replay_item;
  logic [4:0] replay_map_index;
  logic [1:0] settle_count;

  function automatic logic [31:0] map_word_of(input logic [WIRES-1:0] channel_mask, input logic [2:0] word);
    case (word)
      3'd0: return channel_mask[31:0];
      3'd1: return channel_mask[63:32];
      3'd2: return channel_mask[95:64];
      3'd3: return channel_mask[127:96];
      3'd4: return {24'd0, channel_mask[135:128]};
      default: return '0;
    endcase
  endfunction

  function automatic logic [15:0] add_saturating(input logic [15:0] total, input logic [15:0] added);
    logic [16:0] sum;
    sum = {1'b0, total} + {1'b0, added};
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  // address phase
  always_ff @(posedge fabric_clk) begin
    if (!ahb_hresetn) begin
      access_valid <= 1'b0;
      access_write <= 1'b0;
      access_word <= '0;
    end else if (ahb_hready) begin
      access_valid <= ahb_hsel && ahb_htrans[1];
      access_write <= ahb_hwrite;
      access_word <= ahb_haddr[11:2];
    end
  end

  // stall only a settings write that finds the handshake busy
  assign map_word_ok = map_index[4:2] < 3'(MAP_WORDS);
  assign settings_write = access_valid
                          && access_write
                          && (access_word == REG_CTRL
                              || access_word == REG_IDLE_CYCLES
                              || (access_word == REG_MAP_DATA && map_word_ok));
  assign ahb_hreadyout = !(settings_write && settings_busy);
  assign ahb_hresp = 1'b0;
  assign write_done = access_valid && access_write && ahb_hreadyout;

  // control and settings registers
  always_ff @(posedge fabric_clk) begin
    if (!ahb_hresetn) begin
      ctrl_link_enable <= 1'b1;
      ctrl_sleep_enable <= 1'b1;
      idle_cycles_setting <= IDLE_CYCLES_DEFAULT;
      irq_enable <= '0;
      map_index <= '0;
      count_channel <= '0;
      count_wire <= '0;
    end else if (write_done) begin
      case (access_word)
        REG_CTRL: begin
          ctrl_link_enable <= ahb_hwdata[0];
          ctrl_sleep_enable <= ahb_hwdata[1];
        end
        REG_IDLE_CYCLES: begin
          idle_cycles_setting <= ahb_hwdata[15:0];
        end
        REG_IRQ_ENABLE: begin
          irq_enable <= ahb_hwdata[3:0];
        end
        REG_MAP_INDEX: begin
          map_index <= ahb_hwdata[4:0];
        end
        REG_COUNT_INDEX: begin
          count_channel <= ahb_hwdata[1:0];
          count_wire <= ahb_hwdata[15:8];
        end
        default: begin
        end
      endcase
    end
  end

  // forced-bad map words
  for (genvar c = 0; c < CHANNELS; c++) begin : g_map
    always_ff @(posedge fabric_clk) begin
      if (!ahb_hresetn) begin
        map_mask[c] <= '0;
      end else if (write_done && access_word == REG_MAP_DATA && map_index[1:0] == 2'(c)) begin
        case (map_index[4:2])
          3'd0: map_mask[c][31:0] <= ahb_hwdata;
          3'd1: map_mask[c][63:32] <= ahb_hwdata;
          3'd2: map_mask[c][95:64] <= ahb_hwdata;
          3'd3: map_mask[c][127:96] <= ahb_hwdata;
          3'd4: map_mask[c][135:128] <= ahb_hwdata[7:0];
          default: begin
          end
        endcase
      end
    end
  end

  // Load each snapshot. Counters add what the core counted since the last
  // one, so that an AHB reset clears them and a core reset does not.
  always_ff @(posedge fabric_clk) begin
    if (!ahb_hresetn) begin
      status_shadow <= '0;
      crc_errors <= '0;
      rewinds <= '0;
      retrains <= '0;
      wake_log_shadow <= '0;
      wake_valid_shadow <= 1'b0;
      mask_shadow <= '0;
      count_shadow <= '0;
    end else if (snapshot_valid) begin
      status_shadow <= {snapshot_fifo_error, snapshot_failed, snapshot_asleep, snapshot_state};
      crc_errors <= add_saturating(crc_errors, snapshot_crc_added);
      rewinds <= add_saturating(rewinds, snapshot_rewinds_added);
      retrains <= add_saturating(retrains, snapshot_retrains_added);
      wake_log_shadow <= snapshot_wake_log;
      wake_valid_shadow <= snapshot_wake_valid;
      mask_shadow <= snapshot_mask;
      count_shadow <= snapshot_count;
    end
  end

  // interrupt, a new event wins over a clear in the same cycle
  assign irq_clear = (write_done && access_word == REG_IRQ_STATUS) ? ahb_hwdata[3:0] : 4'd0;

  always_ff @(posedge fabric_clk) begin
    if (!ahb_hresetn) begin
      irq_status <= '0;
      ahb_irq <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | (snapshot_valid ? snapshot_events : 4'd0);
      ahb_irq <= |(irq_status & irq_enable);
    end
  end

  // read data for the data phase
  always_comb begin
    case (access_word)
      REG_ID: read_data = BLOCK_ID;
      REG_CTRL: read_data = {30'd0, ctrl_sleep_enable, ctrl_link_enable};
      REG_IDLE_CYCLES: read_data = {16'd0, idle_cycles_setting};
      REG_STATUS: read_data = {20'd0, status_shadow};
      REG_IRQ_STATUS: read_data = {28'd0, irq_status};
      REG_IRQ_ENABLE: read_data = {28'd0, irq_enable};
      REG_CRC_ERRORS: read_data = {16'd0, crc_errors};
      REG_REWINDS: read_data = {retrains, rewinds};
      REG_WAKE_LOG: read_data = {wake_valid_shadow, 13'd0, wake_log_shadow};
      REG_MAP_INDEX: read_data = {27'd0, map_index};
      REG_MAP_DATA: read_data = map_word_of(map_mask[map_index[1:0]], map_index[4:2]);
      REG_MASK_DATA: read_data = mask_shadow;
      REG_COUNT_INDEX: read_data = {16'd0, count_wire, 6'd0, count_channel};
      REG_COUNT_DATA: read_data = {24'd0, count_shadow};
      default: read_data = '0;
    endcase
  end

  assign ahb_hrdata = read_data;

  // Replay every setting after the core side has lost them. Writes from the
  // bus go first, and the replay takes the handshake between them.
  assign ahb_launch = settings_write && !settings_busy;
  assign replay_launch = replay_state == REPLAY_SEND && !settings_busy && !settings_write;
  assign replay_map_index = replay_item - ITEM_FIRST_MAP;

  always_ff @(posedge fabric_clk) begin
    if (!ahb_hresetn) begin
      replay_state <= REPLAY_IDLE;
      replay_item <= ITEM_START;
      settle_count <= '0;
    end else begin
      case (replay_state)
        REPLAY_IDLE: begin
          if (snapshot_valid && snapshot_settings_lost) begin
            replay_state <= REPLAY_SEND;
            replay_item <= ITEM_START;
          end
        end
        REPLAY_SEND: begin
          if (replay_launch && replay_item == ITEM_END) begin
            replay_state <= REPLAY_SETTLE;
            settle_count <= '0;
          end else if (replay_launch) begin
            replay_item <= replay_item + 5'd1;
          end
        end
        // Skip the snapshot that may have been taken before the end was
        // applied, then look at the settings flag again.
        default: begin
          if (snapshot_valid && !settings_busy && settle_count == 2'd1) begin
            replay_state <= REPLAY_IDLE;
          end else if (snapshot_valid && !settings_busy) begin
            settle_count <= settle_count + 2'd1;
          end
        end
      endcase
    end
  end

  // message for the handshake
  assign launch = ahb_launch || replay_launch;

  always_comb begin
    launch_index = '0;
    launch_data = '0;
    if (ahb_launch) begin
      launch_index = map_index;
      launch_data = ahb_hwdata;
      case (access_word)
        REG_CTRL: launch_id = SET_CTRL;
        REG_IDLE_CYCLES: launch_id = SET_IDLE_CYCLES;
        default: launch_id = SET_MAP;
      endcase
    end else begin
      case (replay_item)
        ITEM_START: begin
          launch_id = SET_REPLAY_START;
        end
        ITEM_CTRL: begin
          launch_id = SET_CTRL;
          launch_data = {30'd0, ctrl_sleep_enable, ctrl_link_enable};
        end
        ITEM_IDLE_CYCLES: begin
          launch_id = SET_IDLE_CYCLES;
          launch_data = {16'd0, idle_cycles_setting};
        end
        ITEM_END: begin
          launch_id = SET_REPLAY_END;
        end
        default: begin
          launch_id = SET_MAP;
          launch_index = replay_map_index;
          launch_data = map_word_of(map_mask[replay_map_index[1:0]], replay_map_index[4:2]);
        end
      endcase
    end
  end

  // The AHB reset is seen on core_clk so that, with both resets held, the
  // core side pairs each handshake again from any state. It is registered on
  // fabric_clk first, so the synchronizer takes a flip-flop and no port.
  always_ff @(posedge fabric_clk) begin
    ahb_reset_fabric <= !ahb_hresetn;
  end

  rtm_sync u_ahb_reset_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (ahb_reset_fabric),
    .q     (ahb_in_reset)
  );

  rtm_settings_cdc u_settings (
    .fabric_clk      (fabric_clk),
    .ahb_hresetn     (ahb_hresetn),
    .launch          (launch),
    .launch_id       (launch_id),
    .launch_index    (launch_index),
    .launch_data     (launch_data),
    .busy            (settings_busy),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .ahb_in_reset    (ahb_in_reset),
    .rx_path_clk     (rx_path_clk),
    .rx_path_open    (rx_path_open),
    .settings_valid  (settings_valid),
    .link_enable     (link_enable),
    .sleep_enable    (sleep_enable),
    .idle_cycles     (idle_cycles),
    .force_mask      (force_mask),
    .retrain_request (retrain_request),
    .wake_request_sw (wake_request_sw)
  );

  rtm_status_cdc u_status (
    .fabric_clk              (fabric_clk),
    .ahb_hresetn             (ahb_hresetn),
    .map_index               (map_index),
    .count_channel           (count_channel),
    .count_wire              (count_wire),
    .snapshot_valid          (snapshot_valid),
    .snapshot_state          (snapshot_state),
    .snapshot_asleep         (snapshot_asleep),
    .snapshot_failed         (snapshot_failed),
    .snapshot_fifo_error     (snapshot_fifo_error),
    .snapshot_crc_added      (snapshot_crc_added),
    .snapshot_rewinds_added  (snapshot_rewinds_added),
    .snapshot_retrains_added (snapshot_retrains_added),
    .snapshot_wake_log       (snapshot_wake_log),
    .snapshot_wake_valid     (snapshot_wake_valid),
    .snapshot_mask           (snapshot_mask),
    .snapshot_count          (snapshot_count),
    .snapshot_settings_lost  (snapshot_settings_lost),
    .snapshot_events         (snapshot_events),
    .core_clk                (core_clk),
    .core_rst_n              (core_rst_n),
    .ahb_in_reset            (ahb_in_reset),
    .status_state            (status_state),
    .asleep                  (asleep),
    .channel_failed          (channel_failed),
    .fifo_error              (fifo_error),
    .rx_crc_error            (rx_crc_error),
    .tx_rewind               (tx_rewind),
    .retrain_event           (retrain_event),
    .link_up_event           (link_up_event),
    .link_down_event         (link_down_event),
    .wake_log                (wake_log),
    .wake_log_valid          (wake_log_valid),
    .sts_bad_mask            (sts_bad_mask),
    .sts_error_count         (sts_error_count),
    .settings_valid          (settings_valid),
    .cfg_count_index         (cfg_count_index)
  );

endmodule
