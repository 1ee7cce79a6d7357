// Bombazine-RTM shared definitions

package rtm_pkg;

  // flit layout
  localparam int FLIT_BITS = 512;
  localparam int PAYLOAD_BITS = 480;
  localparam int SLICE_BITS = 128;
  localparam int WIRES = 136;
  localparam int CHANNELS = 4;
  localparam int SEQ_LSB = 480;
  localparam int ACK_LSB = 488;
  localparam int CRC_LSB = 496;

  // control slice marker and message codes
  localparam logic [15:0] CTRL_MAGIC = 16'hA5C3;
  localparam logic [7:0] MSG_IDLE = 8'h01;
  localparam logic [7:0] MSG_ALIGN = 8'h02;
  localparam logic [7:0] MSG_SLEEP_REQ = 8'h03;
  localparam logic [7:0] MSG_SLEEP_ACK = 8'h04;
  localparam logic [7:0] MSG_SLEEP_DONE = 8'h05;

  // TX source modes of a channel
  localparam logic [1:0] TX_MODE_DATA = 2'd0;
  localparam logic [1:0] TX_MODE_BROADCAST = 2'd1;
  localparam logic [1:0] TX_MODE_PRBS = 2'd2;

  // link states as reported in STATUS[2:0]
  localparam logic [2:0] LINK_DOWN = 3'd0;
  localparam logic [2:0] LINK_TRAIN = 3'd1;
  localparam logic [2:0] LINK_ALIGN = 3'd2;
  localparam logic [2:0] LINK_ACTIVE = 3'd3;
  localparam logic [2:0] LINK_SLEEP_ENTRY = 3'd4;
  localparam logic [2:0] LINK_ASLEEP = 3'd5;
  localparam logic [2:0] LINK_WAKE = 3'd6;

  // protocol constants
  localparam int WINDOW = 64;
  localparam int REWIND_WAIT = 64;
  localparam int REWIND_LIMIT = 4;
  localparam int BAD_CRC_LIMIT = 32;
  localparam int MAX_BAD_WIRES = 8;

  // CRC-16, polynomial 0x1021, message bits taken from the top bit down.
  // The init term is kept apart so that partial CRCs of disjoint bit sets
  // combine by XOR.
  function automatic logic [15:0] crc16_linear(input logic [495:0] message);
    logic [15:0] crc;
    logic feedback;
    crc = 16'h0000;
    for (int i = 495; i >= 0; i--) begin
      feedback = crc[15] ^ message[i];
      crc = {crc[14:0], 1'b0};
      if (feedback) begin
        crc = crc ^ 16'h1021;
      end
    end
    return crc;
  endfunction

  // CRC of an all-zero message with initial value 0xFFFF
  function automatic logic [15:0] crc16_init_term();
    logic [15:0] crc;
    logic feedback;
    crc = 16'hFFFF;
    for (int i = 495; i >= 0; i--) begin
      feedback = crc[15];
      crc = {crc[14:0], 1'b0};
      if (feedback) begin
        crc = crc ^ 16'h1021;
      end
    end
    return crc;
  endfunction

  localparam logic [15:0] CRC_INIT_TERM = crc16_init_term();

  // full CRC of bits [495:0], the reference for both directions
  function automatic logic [15:0] crc16_flit(input logic [495:0] message);
    return CRC_INIT_TERM ^ crc16_linear(message);
  endfunction

endpackage
