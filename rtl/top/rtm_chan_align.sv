// Channel aligner

module rtm_chan_align
  import rtm_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic train_mode,
  input logic align_mode,
  input logic sleep_armed,
  input logic [CHANNELS-1:0][3:0] fifo_level,
  input logic [CHANNELS-1:0][SLICE_BITS-1:0] rx_slice_data,
  output logic [CHANNELS-1:0] fifo_rd_en,
  output logic [CHANNELS-1:0] train_slice_valid,
  output logic aligned,
  output logic [CHANNELS-1:0] sleep_done_seen,
  output logic [FLIT_BITS-1:0] rx_flit,
  output logic rx_flit_valid
);

  // Every channel is aimed at the ALIGN count 8 past the first one seen. No
  // channel can lead another by 8 flits with 8-entry FIFOs, so each channel
  // reaches the target by popping forward and only equality is compared,
  // which is safe across the 8-bit wrap.
  localparam logic [7:0] TARGET_LEAD = 8'd8;

  localparam logic [23:0] ALIGN_MARKER = {MSG_ALIGN, CTRL_MAGIC};
  localparam logic [23:0] SLEEP_DONE_MARKER = {MSG_SLEEP_DONE, CTRL_MAGIC};

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_SEARCH,
    STATE_WAIT,
    STATE_LOCK
  } state_t;

  state_t state;
  logic align_mode_q;
  logic [CHANNELS-1:0] popped;
  logic target_valid;
  logic [7:0] target_count;
  logic [CHANNELS-1:0] at_target;
  logic [CHANNELS-1:0] stopped;

  logic align_start;
  logic [CHANNELS-1:0] two_entries;
  logic [CHANNELS-1:0] three_entries;
  logic [CHANNELS-1:0] align_slice;
  logic [CHANNELS-1:0] target_hit;
  logic [CHANNELS-1:0] sleep_done_hit;
  logic first_seen;
  logic [7:0] first_count;

  assign align_start = align_mode && !align_mode_q;

  // decode the slices popped last cycle
  logic [CHANNELS-1:0][7:0] slice_count;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_decode
    assign two_entries[c] = fifo_level[c] >= 4'd2;
    assign three_entries[c] = fifo_level[c] >= 4'd3;
    assign slice_count[c] = rx_slice_data[c][31:24];
    assign align_slice[c] = popped[c] && rx_slice_data[c][23:0] == ALIGN_MARKER;
    assign target_hit[c] = popped[c] && target_valid && rx_slice_data[c][31:0] == {target_count, ALIGN_MARKER};
    assign sleep_done_hit[c] = popped[c] && sleep_armed && rx_slice_data[c][23:0] == SLEEP_DONE_MARKER;
  end

  // pick the lowest channel with an ALIGN slice
  always_comb begin
    first_seen = |align_slice;
    first_count = '0;
    for (int c = CHANNELS - 1; c >= 0; c--) begin
      if (align_slice[c]) begin
        first_count = slice_count[c];
      end
    end
  end

  // Stop a channel in the cycle its target or SLEEP_DONE slice shows up.
  // A registered stop would pop one entry more, which underflows a FIFO whose
  // write side has already stopped.
  always_comb begin
    if (train_mode) begin
      fifo_rd_en = two_entries;
    end else begin
      case (state)
        STATE_SEARCH: fifo_rd_en = ~at_target & ~target_hit & two_entries;
        STATE_WAIT: fifo_rd_en = {CHANNELS{&three_entries}};
        STATE_LOCK: fifo_rd_en = (~stopped & ~sleep_done_hit) | (stopped & two_entries);
        default: fifo_rd_en = two_entries;
      endcase
    end
  end

  // alignment state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
    end else if (train_mode) begin
      state <= STATE_IDLE;
    end else if (align_start) begin
      state <= STATE_SEARCH;
    end else begin
      case (state)
        STATE_SEARCH: begin
          if (!align_mode) begin
            state <= STATE_IDLE;
          end else if (&(at_target | target_hit)) begin
            state <= STATE_WAIT;
          end
        end
        STATE_WAIT: begin
          if (!align_mode) begin
            state <= STATE_IDLE;
          end else if (&three_entries) begin
            state <= STATE_LOCK;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // target count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      target_valid <= 1'b0;
      target_count <= '0;
    end else if (train_mode || align_start || state != STATE_SEARCH) begin
      target_valid <= 1'b0;
    end else if (!target_valid && first_seen) begin
      target_valid <= 1'b1;
      target_count <= first_count + TARGET_LEAD;
    end
  end

  // per-channel progress
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      align_mode_q <= 1'b0;
      popped <= '0;
      at_target <= '0;
      stopped <= '0;
    end else begin
      align_mode_q <= align_mode;
      popped <= fifo_rd_en;
      if (train_mode || align_start) begin
        at_target <= '0;
        stopped <= '0;
      end else begin
        if (state == STATE_SEARCH) begin
          at_target <= at_target | target_hit;
        end
        if (state == STATE_LOCK) begin
          stopped <= stopped | sleep_done_hit;
        end
      end
    end
  end

  // outputs to training and RX check
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      train_slice_valid <= '0;
      rx_flit_valid <= 1'b0;
    end else begin
      train_slice_valid <= train_mode ? fifo_rd_en : '0;
      rx_flit_valid <= !train_mode && (state == STATE_WAIT || state == STATE_LOCK) && &fifo_rd_en;
    end
  end

  assign aligned = state == STATE_LOCK;
  assign sleep_done_seen = stopped;

  // RX channel j carries slice 3 - j
  for (genvar j = 0; j < CHANNELS; j++) begin : g_flit
    assign rx_flit[SLICE_BITS*(CHANNELS-1-j) +: SLICE_BITS] = rx_slice_data[j];
  end

endmodule
