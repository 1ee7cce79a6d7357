// CRC of one known flit body

module crc_known;
  import rtm_pkg::*;

  localparam logic [495:0] BODY = 496'h888589abcdef0123456789abcdef0123456789abcdef0123456789abcdef0123456789abcdef0123456789abcdef0123456789abcdef0123456789abcdef;

  initial begin
    $display("%h", crc16_flit(BODY));
    $finish;
  end
endmodule
