// Integrated clock gate

module rtm_clock_gate (
  input logic clk,
  input logic enable,
  input logic test_enable,
  output logic gated_clk
);

  // Use the x4 drive. It keeps the gate delay flat into the few root
  // buffers of a regional tree, with the same clock pin load as x2.
  ICGx4_ASAP7_75t_R u_icg (
    .CLK(clk),
    .ENA(enable),
    .SE(test_enable),
    .GCLK(gated_clk)
  );

endmodule
