// TX flit framer

module rtm_tx_framer (
  input logic clk,
  input logic rst_n,

  // slot from the queue (T3)
  input logic slot_sram,
  input logic slot_bypass,
  input logic [6:0] slot_number,
  input logic [495:0] bypass_word,
  input logic [495:0] queue_word,
  input logic [6:0] next_number,

  // control messages
  input logic cc_ctrl_valid,
  input logic [7:0] cc_ctrl_code,
  input logic [7:0] tx_ctrl_code,
  input logic [7:0] tx_ctrl_count,
  input logic [31:0] tx_ctrl_fields,
  output logic tx_ctrl_sent,

  // acknowledgment
  input logic [6:0] rx_recv_num,
  input logic [6:0] rx_deliv_num,

  // flit register (T4)
  output logic [3:0][127:0] tx_slice_data
);

  import rtm_pkg::*;

  logic [7:0] message_code;
  logic [7:0] message_count;
  logic [31:0] message_fields;
  logic [479:0] message_payload;
  logic [15:0] message_term;

  logic [479:0] ctrl_payload;
  logic [15:0] ctrl_term;

  logic frame_sram;
  logic frame_bypass;
  logic [6:0] frame_number;
  logic [1:0] ack_phase;

  logic [479:0] payload;
  logic [15:0] body_term;
  logic [7:0] seq;
  logic [7:0] ack;
  logic [15:0] header_term;
  logic [15:0] crc;

  // The slot holds a control flit whenever the queue sends no data. The
  // message inputs are taken at the edge that ends this cycle, so training
  // and clock control advance their message on that same edge.
  assign tx_ctrl_sent = !(slot_sram || slot_bypass);

  // choose the message
  always_comb begin
    if (cc_ctrl_valid) begin
      message_code = cc_ctrl_code;
      message_count = 8'h00;
      message_fields = 32'h0000_0000;
    end else begin
      message_code = tx_ctrl_code;
      message_count = tx_ctrl_count;
      message_fields = tx_ctrl_fields;
    end
  end

  // build the control payload, marker in every slice
  always_comb begin
    message_payload = '0;
    for (int c = 0; c < 4; c++) begin
      message_payload[128*c +: 16] = CTRL_MAGIC;
      message_payload[128*c+16 +: 8] = message_code;
      message_payload[128*c+24 +: 8] = message_count;
    end
    message_payload[63:32] = message_fields;
  end

  rtm_tx_crc_term #(.LSB(0), .WIDTH(480)) u_message_term (
    .data(message_payload),
    .term(message_term)
  );

  // Control payload and its CRC term load on every edge and are read only
  // when the frame select names them, so they need no reset.
  always_ff @(posedge clk) begin
    ctrl_payload <= message_payload;
    ctrl_term <= message_term;
  end

  // frame select (T3 to T4)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_sram <= 1'b0;
      frame_bypass <= 1'b0;
      ack_phase <= 2'd0;
    end else begin
      frame_sram <= slot_sram;
      frame_bypass <= slot_bypass;
      ack_phase <= ack_phase + 2'd1;
    end
  end

  // Read only with a data frame select, so no reset.
  always_ff @(posedge clk) begin
    frame_number <= slot_number;
  end

  // select the body
  assign payload = frame_bypass ? bypass_word[479:0] : frame_sram ? queue_word[479:0] : ctrl_payload;
  assign body_term = frame_bypass ? bypass_word[495:480] : frame_sram ? queue_word[495:480] : ctrl_term;

  // header
  assign seq = (frame_sram || frame_bypass) ? {1'b1, frame_number} : {1'b0, next_number};
  assign ack = (ack_phase == 2'd0) ? {1'b1, rx_recv_num} : {1'b0, rx_deliv_num};

  rtm_tx_crc_term #(.LSB(480), .WIDTH(16)) u_header_term (
    .data({ack, seq}),
    .term(header_term)
  );

  // fold in the header and the initial value
  assign crc = body_term ^ header_term ^ CRC_INIT_TERM;

  // The flit register loads on every edge, reset included, so it holds a
  // control flit before the first edge out of reset and needs no reset.
  always_ff @(posedge clk) begin
    tx_slice_data <= {crc, ack, seq, payload};
  end

endmodule
