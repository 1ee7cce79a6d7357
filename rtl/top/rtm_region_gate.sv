// Flit-path region gate

module rtm_region_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic wake,
  input  logic test_enable,
  output logic gated_clk
);

  logic enable_retimed;

  // Retime the enable beside the gate. It resets to on, so the region sees
  // the clock edges that carry its synchronous reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_retimed <= 1'b1;
    end else begin
      enable_retimed <= enable;
    end
  end

  // open on the wake input too, which is already a register beside the gate
  rtm_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable_retimed | wake),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

endmodule
