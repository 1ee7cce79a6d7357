// Parallel PRBS-31 source

module rtm_prbs_gen
  import rtm_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic run,
  output logic [WIRES-1:0] word
);

  // bits 0 to 30 of the sequence are ones, b[k] = b[k-31] ^ b[k-28] after
  function automatic logic [WIRES-1:0] first_word();
    logic [WIRES-1:0] bits;
    for (int k = 0; k < WIRES; k++) begin
      if (k < 31) begin
        bits[k] = 1'b1;
      end else begin
        bits[k] = bits[k-31] ^ bits[k-28];
      end
    end
    return bits;
  endfunction

  function automatic logic [WIRES-1:0] next_word(input logic [WIRES-1:0] current);
    logic [2*WIRES-1:0] bits;
    bits = {{WIRES{1'b0}}, current};
    for (int k = WIRES; k < 2 * WIRES; k++) begin
      bits[k] = bits[k-31] ^ bits[k-28];
    end
    return bits[2*WIRES-1:WIRES];
  endfunction

  localparam logic [WIRES-1:0] FIRST_WORD = first_word();

  // hold the first word until run, then step 136 bits a cycle
  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      word <= FIRST_WORD;
    end else begin
      word <= next_word(word);
    end
  end

endmodule
