// RX CRC and sequence check

module rtm_rx_check
  import rtm_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic [FLIT_BITS-1:0] rx_flit,
  input logic rx_flit_valid,
  input logic link_active,
  input logic ack_enable,
  input logic rx_expect_load,
  input logic [6:0] rx_expect_value,
  output logic acc_valid,
  output logic [PAYLOAD_BITS-1:0] acc_data,
  output logic [6:0] rx_recv_num,
  output logic rx_ack_valid,
  output logic rx_ack_recv,
  output logic [6:0] rx_ack_num,
  output logic rx_ctrl_valid,
  output logic [7:0] rx_ctrl_code,
  output logic [7:0] rx_ctrl_count,
  output logic [31:0] rx_ctrl_fields,
  output logic rx_crc_error,
  output logic rx_bad_run
);

  localparam logic [15:0] CRC_POLYNOMIAL = 16'h1021;

  // Message bit p adds x^(p+16) mod the polynomial to the CRC, so every CRC
  // bit of a slice is the parity of a constant subset of its 128 bits. The
  // CRC field in slice 3 is left out of the mask.
  function automatic logic [SLICE_BITS-1:0] crc_mask(input int slice, input logic [3:0] crc_bit);
    logic [SLICE_BITS-1:0] mask;
    logic [15:0] column;
    column = CRC_POLYNOMIAL;
    for (int p = 0; p < SLICE_BITS * slice; p++) begin
      column = {column[14:0], 1'b0} ^ (column[15] ? CRC_POLYNOMIAL : 16'h0000);
    end
    for (int i = 0; i < SLICE_BITS; i++) begin
      mask[i] = SLICE_BITS * slice + i < CRC_LSB && column[crc_bit];
      column = {column[14:0], 1'b0} ^ (column[15] ? CRC_POLYNOMIAL : 16'h0000);
    end
    return mask;
  endfunction

  // slice partial CRCs
  logic [CHANNELS-1:0][15:0] slice_partial;

  for (genvar slice = 0; slice < CHANNELS; slice++) begin : g_partial
    for (genvar crc_bit = 0; crc_bit < 16; crc_bit++) begin : g_bit
      localparam logic [SLICE_BITS-1:0] MASK = crc_mask(slice, 4'(crc_bit));

      assign slice_partial[slice][crc_bit] = ^(rx_flit[SLICE_BITS*slice +: SLICE_BITS] & MASK);
    end
  end

  // stage 1 registers
  logic check_valid;
  logic [CHANNELS-1:0][15:0] partial_q;
  logic [FLIT_BITS-1:0] flit_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= rx_flit_valid;
    end
  end

  // Flit storage is read only with check_valid, so it has no reset.
  always_ff @(posedge clk) begin
    if (rx_flit_valid) begin
      partial_q <= slice_partial;
      flit_q <= rx_flit;
    end
  end

  // combine and check
  logic [15:0] crc_computed;
  logic crc_good;
  logic flit_good;
  logic data_flit;
  logic [6:0] seq_number;
  logic accept;

  assign crc_computed = CRC_INIT_TERM ^ partial_q[0] ^ partial_q[1] ^ partial_q[2] ^ partial_q[3];
  assign crc_good = crc_computed == flit_q[CRC_LSB +: 16];
  assign flit_good = check_valid && crc_good;
  assign data_flit = flit_q[SEQ_LSB+7];
  assign seq_number = flit_q[SEQ_LSB +: 7];

  // expected number E
  logic [6:0] expect_number;

  assign accept = flit_good && data_flit && link_active && seq_number == expect_number;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_number <= '0;
      rx_recv_num <= '1;
    end else if (rx_expect_load) begin
      expect_number <= rx_expect_value;
      rx_recv_num <= rx_expect_value - 7'd1;
    end else if (accept) begin
      expect_number <= expect_number + 7'd1;
      rx_recv_num <= expect_number;
    end
  end

  // accepted payload
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_valid <= 1'b0;
    end else begin
      acc_valid <= accept;
    end
  end

  // Payload is read only with acc_valid, so it has no reset.
  always_ff @(posedge clk) begin
    if (accept) begin
      acc_data <= flit_q[PAYLOAD_BITS-1:0];
    end
  end

  // acknowledgment and control message
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_ack_valid <= 1'b0;
      rx_ack_recv <= 1'b0;
      rx_ack_num <= '0;
      rx_ctrl_valid <= 1'b0;
      rx_ctrl_code <= '0;
      rx_ctrl_count <= '0;
      rx_ctrl_fields <= '0;
    end else begin
      rx_ack_valid <= flit_good && ack_enable;
      rx_ctrl_valid <= flit_good && !data_flit;
      if (flit_good) begin
        rx_ack_recv <= flit_q[ACK_LSB+7];
        rx_ack_num <= flit_q[ACK_LSB +: 7];
        rx_ctrl_code <= flit_q[23:16];
        rx_ctrl_count <= flit_q[31:24];
        rx_ctrl_fields <= flit_q[63:32];
      end
    end
  end

  // bad CRC count
  logic [4:0] bad_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bad_count <= '0;
      rx_crc_error <= 1'b0;
      rx_bad_run <= 1'b0;
    end else begin
      rx_crc_error <= check_valid && !crc_good;
      rx_bad_run <= check_valid && !crc_good && bad_count == 5'(BAD_CRC_LIMIT - 1);
      if (check_valid) begin
        bad_count <= crc_good ? '0 : bad_count + 5'd1;
      end
    end
  end

endmodule
