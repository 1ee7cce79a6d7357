// Flit-path region gate

module rtm_region_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic wake,
  input  logic test_enable,
  output logic gated_clk,
  output logic gate_open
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

  // Open on the wake input too, which is already a register beside the
  // gate. gate_open is high in every cycle whose closing edge the region
  // takes, so ungated logic can hold back a write into the region.
  assign gate_open = enable_retimed | wake;

  rtm_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_open),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

endmodule
