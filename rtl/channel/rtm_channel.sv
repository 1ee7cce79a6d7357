// Channel partition

module rtm_channel
  import rtm_pkg::*;
#(
  parameter int DESKEW_DEPTH = 2
) (
  output logic [WIRES-1:0] stitch_tx_data,
  output logic tx_fwd_clk,
  input logic [WIRES-1:0] stitch_rx_data,
  input logic rx_fwd_clk,
  input logic core_clk,
  input logic core_rst_n,
  input logic gate_enable,
  input logic [SLICE_BITS-1:0] tx_slice_data,
  input logic [1:0] cfg_tx_mode,
  input logic cfg_tx_broadcast,
  input logic cfg_map_shift,
  input logic cfg_map_bit,
  input logic cfg_map_start,
  input logic [WIRES-1:0] cfg_force_bad,
  input logic [7:0] cfg_count_index,
  input logic fifo_run,
  input logic fifo_stop_arm,
  input logic fifo_rd_en,
  output logic [SLICE_BITS-1:0] rx_slice_data,
  output logic [3:0] fifo_level,
  output logic fifo_overflow,
  output logic fifo_underflow,
  output logic sts_rx_ready,
  output logic sts_train_done,
  output logic [WIRES-1:0] sts_bad_mask,
  output logic [7:0] sts_bad_count,
  output logic [7:0] sts_error_count,
  output logic wake_request,
  input logic scan_en,
  input logic scan_mode,
  input logic [3:0] scan_in,
  output logic [3:0] scan_out
);

  localparam int OFFSET_BITS = $clog2(DESKEW_DEPTH);

  logic gate_enable_q;
  logic gated_clk;
  logic rx_clk;
  logic rx_rst_n;
  logic rx_train_done;
  logic train_done_synced;

  logic [WIRES-1:0][3:0] tx_select;
  logic [WIRES-1:0] prbs_word;
  logic prbs_run;

  logic [WIRES-1:0] captured;
  logic [WIRES-1:0] rising;
  logic [WIRES-1:0] aligned_next;
  logic [WIRES-1:0] aligned;
  logic lock_clear;
  logic lock_enable;
  logic [OFFSET_BITS-1:0] lock_offset;
  logic check_load;
  logic check_count;
  logic reference_run;
  logic [WIRES-1:0] error_flag;
  logic unshift_shift;
  logic [3:0] unshift_select;
  logic [SLICE_BITS-1:0] rx_data;

  // Scan chains are stitched after synthesis, so the scan inputs have no
  // reader in RTL and the outputs stay low.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [4:0] scan_unused;
  assign scan_unused = {scan_en, scan_in};
  /* verilator lint_on UNUSEDSIGNAL */
  assign scan_out = 4'b0000;

  // Retime the enable on the ungated clock. It opens during reset, so that
  // the gated registers see the reset even while clock control is held.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      gate_enable_q <= 1'b1;
    end else begin
      gate_enable_q <= gate_enable;
    end
  end

  rtm_clock_gate u_gate (
    .clk(core_clk),
    .enable(gate_enable_q),
    .test_enable(scan_mode),
    .gated_clk(gated_clk)
  );

  // receive clock, taken from the core_clk pin in scan
  rtm_clock_mux u_rx_clock_mux (
    .clk0(rx_fwd_clk),
    .clk1(core_clk),
    .select(scan_mode),
    .clk_out(rx_clk)
  );

  rtm_rx_reset u_rx_reset (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .rx_clk(rx_clk),
    .rx_rst_n(rx_rst_n),
    .rx_ready(sts_rx_ready)
  );

  // transmit side
  rtm_tx_lane_map u_tx_lane_map (
    .clk(gated_clk),
    .rst_n(core_rst_n),
    .map_start(cfg_map_start),
    .map_shift(cfg_map_shift),
    .map_bit(cfg_map_bit),
    .select(tx_select)
  );

  rtm_prbs_gen u_prbs_gen (
    .clk(gated_clk),
    .rst_n(core_rst_n),
    .run(prbs_run),
    .word(prbs_word)
  );

  rtm_tx_shift u_tx_shift (
    .clk(gated_clk),
    .rst_n(core_rst_n),
    .slice_data(tx_slice_data),
    .mode(cfg_tx_mode),
    .broadcast(cfg_tx_broadcast),
    .select(tx_select),
    .prbs_word(prbs_word),
    .prbs_run(prbs_run),
    .wires(stitch_tx_data)
  );

  rtm_fwd_clock u_fwd_clock (
    .clk(gated_clk),
    .fwd_clk(tx_fwd_clk)
  );

  // receive side
  rtm_capture u_capture (
    .clk(rx_clk),
    .wires(stitch_rx_data),
    .captured(captured)
  );

  rtm_deskew #(
    .DESKEW_DEPTH(DESKEW_DEPTH)
  ) u_deskew (
    .clk(rx_clk),
    .rst_n(rx_rst_n),
    .captured(captured),
    .lock_clear(lock_clear),
    .lock_enable(lock_enable),
    .lock_offset(lock_offset),
    .rising(rising),
    .aligned_next(aligned_next),
    .aligned(aligned)
  );

  rtm_rx_train #(
    .DESKEW_DEPTH(DESKEW_DEPTH)
  ) u_rx_train (
    .clk(rx_clk),
    .rst_n(rx_rst_n),
    .rising(rising),
    .aligned_next(aligned_next),
    .error_flag(error_flag),
    .force_bad(cfg_force_bad),
    .lock_clear(lock_clear),
    .lock_enable(lock_enable),
    .lock_offset(lock_offset),
    .check_load(check_load),
    .check_count(check_count),
    .reference_run(reference_run),
    .unshift_shift(unshift_shift),
    .unshift_select(unshift_select),
    .train_done(rx_train_done),
    .bad_mask(sts_bad_mask),
    .bad_count(sts_bad_count)
  );

  rtm_prbs_check u_prbs_check (
    .clk(rx_clk),
    .rst_n(rx_rst_n),
    .aligned(aligned),
    .check_load(check_load),
    .check_count(check_count),
    .reference_run(reference_run),
    .count_index(cfg_count_index),
    .error_flag(error_flag),
    .selected_count(sts_error_count)
  );

  rtm_rx_unshift u_rx_unshift (
    .clk(rx_clk),
    .rst_n(rx_rst_n),
    .load_shift(unshift_shift),
    .load_select(unshift_select),
    .wires(aligned),
    .data(rx_data)
  );

  // The read side leaves reset only after the receive side has been through
  // it, so that both halves start from empty pointers, also when a channel
  // reset ended while the forwarded clock was stopped.
  logic fifo_rd_rst_n;

  assign fifo_rd_rst_n = core_rst_n && sts_rx_ready;

  rtm_cdc_fifo u_fifo (
    .wr_clk(rx_clk),
    .wr_rst_n(rx_rst_n),
    .wr_data(rx_data),
    .run(fifo_run),
    .stop_arm(fifo_stop_arm),
    .rd_clk(gated_clk),
    .rd_rst_n(fifo_rd_rst_n),
    .rd_en(fifo_rd_en),
    .rd_data(rx_slice_data),
    .level(fifo_level),
    .overflow(fifo_overflow),
    .underflow(fifo_underflow)
  );

  // status back to the core side
  rtm_sync u_train_done_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(rx_train_done),
    .q(train_done_synced)
  );

  // Until the receive side has been through this reset, the synchronizer
  // may still show done from the training before.
  assign sts_train_done = train_done_synced && sts_rx_ready;

  rtm_activity_detect u_activity (
    .rx_clk(rx_clk),
    .rx_rst_n(rx_rst_n),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .wake_request(wake_request)
  );

endmodule
