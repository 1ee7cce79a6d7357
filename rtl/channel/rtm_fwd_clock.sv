// Forwarded clock

module rtm_fwd_clock (
  input logic clk,
  output logic fwd_clk
);

  // Invert the gated clock so that the forwarded rising edge falls mid-bit.
  // The cell is placed beside the launch registers to match their path.
  rtm_clock_inv u_inv (
    .clk(clk),
    .clk_n(fwd_clk)
  );

endmodule
