// Receive clock-crossing FIFO

module rtm_cdc_fifo
  import rtm_pkg::*;
(
  input logic wr_clk,
  input logic wr_rst_n,
  input logic [SLICE_BITS-1:0] wr_data,
  input logic run,
  input logic stop_arm,
  input logic rd_clk,
  input logic rd_rst_n,
  input logic rd_en,
  output logic [SLICE_BITS-1:0] rd_data,
  output logic [3:0] level,
  output logic overflow,
  output logic underflow
);

  localparam int ENTRIES = 8;
  localparam logic [23:0] SLEEP_DONE_MARK = {MSG_SLEEP_DONE, CTRL_MAGIC};

  function automatic logic [3:0] to_gray(input logic [3:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [3:0] from_gray(input logic [3:0] gray);
    logic [3:0] binary;
    binary[3] = gray[3];
    for (int b = 2; b >= 0; b--) begin
      binary[b] = binary[b+1] ^ gray[b];
    end
    return binary;
  endfunction

  logic [SLICE_BITS-1:0] storage [ENTRIES];

  logic run_synced;
  logic arm_synced;
  logic [3:0] wr_bin;
  logic [3:0] wr_gray;
  logic [3:0] rd_gray_synced;
  logic [3:0] rd_bin_seen;
  logic full;
  logic stopped;
  logic write_request;
  logic write;
  logic overflow_flag;

  logic [3:0] rd_bin;
  logic [3:0] rd_gray;
  logic [ENTRIES-1:0] rd_select;
  logic [SLICE_BITS-1:0] rd_word;
  logic [3:0] wr_gray_synced;
  logic [3:0] wr_bin_seen;
  logic [3:0] occupancy;
  logic empty;
  logic read_stopped;
  logic pop;

  // write side controls
  rtm_sync u_run_sync (
    .clk(wr_clk),
    .rst_n(wr_rst_n),
    .d(run),
    .q(run_synced)
  );

  rtm_sync u_arm_sync (
    .clk(wr_clk),
    .rst_n(wr_rst_n),
    .d(stop_arm),
    .q(arm_synced)
  );

  // pointer crossings, one synchronizer per Gray bit
  for (genvar b = 0; b < 4; b++) begin : g_pointer_sync
    rtm_sync u_rd_sync (
      .clk(wr_clk),
      .rst_n(wr_rst_n),
      .d(rd_gray[b]),
      .q(rd_gray_synced[b])
    );

    rtm_sync u_wr_sync (
      .clk(rd_clk),
      .rst_n(rd_rst_n),
      .d(wr_gray[b]),
      .q(wr_gray_synced[b])
    );
  end

  // write side
  assign rd_bin_seen = from_gray(rd_gray_synced);
  assign full = wr_bin == (rd_bin_seen ^ 4'(ENTRIES));
  assign write_request = run_synced && !stopped;
  assign write = write_request && !full;

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      wr_bin <= 4'd0;
      wr_gray <= 4'd0;
      stopped <= 1'b0;
      overflow_flag <= 1'b0;
    end else begin
      if (write) begin
        wr_bin <= wr_bin + 4'd1;
        wr_gray <= to_gray(wr_bin + 4'd1);
      end
      if (write_request && full) begin
        overflow_flag <= 1'b1;
      end
      if (!run_synced || !arm_synced) begin
        stopped <= 1'b0;
      end else if (write && arm_synced && wr_data[23:0] == SLEEP_DONE_MARK) begin
        stopped <= 1'b1;
      end
    end
  end

  // Write the entry whether or not the FIFO is full, to keep the full
  // compare off the storage enables. A full FIFO has already overflowed,
  // and its data is dropped by the retrain that follows. Storage is read
  // only after its entry has been written, so it carries no reset.
  always_ff @(posedge wr_clk) begin
    if (write_request) begin
      storage[wr_bin[2:0]] <= wr_data;
    end
  end

  // read side
  assign wr_bin_seen = from_gray(wr_gray_synced);
  assign occupancy = wr_bin_seen - rd_bin;
  assign empty = occupancy == 4'd0;
  assign pop = rd_en && !read_stopped;

  // The read pointer is also kept one-hot, so that each of its bits
  // selects one entry of the read mux without a decoder in the path.
  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      rd_bin <= 4'd0;
      rd_gray <= 4'd0;
      rd_select <= ENTRIES'(1);
      underflow <= 1'b0;
    end else if (pop) begin
      if (empty) begin
        underflow <= 1'b1;
      end else begin
        rd_bin <= rd_bin + 4'd1;
        rd_gray <= to_gray(rd_bin + 4'd1);
        rd_select <= {rd_select[ENTRIES-2:0], rd_select[ENTRIES-1]};
      end
    end
  end

  // Ignore pops after SLEEP_DONE while armed, like the write side. The
  // aligner decides its pops a cycle ahead, so one more pop is already on
  // its way when it sees the marker.
  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n || !stop_arm) begin
      read_stopped <= 1'b0;
    end else if (pop && !empty && rd_word[23:0] == SLEEP_DONE_MARK) begin
      read_stopped <= 1'b1;
    end
  end

  // Register the level at the partition edge. It lags the pointers by a
  // cycle and can only under-count, which the aligner allows for.
  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      level <= 4'd0;
    end else begin
      level <= occupancy;
    end
  end

  always_comb begin
    rd_word = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      rd_word = rd_word | (storage[e] & {SLICE_BITS{rd_select[e]}});
    end
  end

  // The slice register is loaded on every pop, which the reader times
  // from the level, so it carries no reset.
  always_ff @(posedge rd_clk) begin
    if (pop) begin
      rd_data <= rd_word;
    end
  end

  rtm_sync u_overflow_sync (
    .clk(rd_clk),
    .rst_n(rd_rst_n),
    .d(overflow_flag),
    .q(overflow)
  );

endmodule
