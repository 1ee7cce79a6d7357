// CRC-16 term of a bit field

module rtm_tx_crc_term #(
  parameter int LSB = 0,
  parameter int WIDTH = 128
) (
  input logic [WIDTH-1:0] data,
  output logic [15:0] term
);

  // Column i of the CRC matrix is x^(i+16) mod 0x11021, the CRC of a
  // message with only bit i set. Build one tap mask per CRC bit from it.
  function automatic logic [WIDTH-1:0] tap_mask(input logic [3:0] crc_bit);
    logic [15:0] column;
    logic [WIDTH-1:0] mask;
    column = 16'h1021;
    mask = '0;
    for (int i = 0; i < LSB + WIDTH; i++) begin
      if (i >= LSB) begin
        mask[i - LSB] = column[crc_bit];
      end
      column = {column[14:0], 1'b0} ^ (column[15] ? 16'h1021 : 16'h0000);
    end
    return mask;
  endfunction

  for (genvar j = 0; j < 16; j++) begin : g_bit
    localparam logic [WIDTH-1:0] MASK = tap_mask(4'(j));
    assign term[j] = ^(data & MASK);
  end

endmodule
