// Clock inverter

module rtm_clock_inv (
  input logic clk,
  output logic clk_n
);

  // Use a balanced clock inverter so that both edges of the forwarded clock
  // stay symmetric.
  CKINVDCx5p33_ASAP7_75t_R u_inv (
    .A(clk),
    .Y(clk_n)
  );

endmodule
