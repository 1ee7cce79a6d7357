// TX payload CRC

module rtm_tx_crc (
  input logic clk,
  input logic [479:0] land_data,
  output logic [479:0] entry_payload,
  output logic [15:0] entry_crc
);

  logic [3:0][15:0] slice_term;
  logic [3:0][15:0] partial;

  // slice partials (T2)
  rtm_tx_crc_term #(.LSB(0), .WIDTH(128)) u_slice0 (
    .data(land_data[127:0]),
    .term(slice_term[0])
  );

  rtm_tx_crc_term #(.LSB(128), .WIDTH(128)) u_slice1 (
    .data(land_data[255:128]),
    .term(slice_term[1])
  );

  rtm_tx_crc_term #(.LSB(256), .WIDTH(128)) u_slice2 (
    .data(land_data[383:256]),
    .term(slice_term[2])
  );

  rtm_tx_crc_term #(.LSB(384), .WIDTH(96)) u_slice3 (
    .data(land_data[479:384]),
    .term(slice_term[3])
  );

  // The queue qualifies the entry with its own valid, so these registers
  // load on every edge and need no reset.
  always_ff @(posedge clk) begin
    entry_payload <= land_data;
    partial <= slice_term;
  end

  // combine (T3)
  assign entry_crc = partial[0] ^ partial[1] ^ partial[2] ^ partial[3];

endmodule
