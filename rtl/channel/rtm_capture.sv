// Stitch capture register

module rtm_capture
  import rtm_pkg::*;
(
  input logic clk,
  input logic [WIRES-1:0] wires,
  output logic [WIRES-1:0] captured
);

  // Sample the pins every cycle. Nothing reads the value before a clock
  // edge has written it, so there is no reset.
  always_ff @(posedge clk) begin
    captured <= wires;
  end

endmodule
