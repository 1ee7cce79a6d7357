// flit_out credit counter

module rtm_credit_counter (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       credit,
  input  logic       take,
  output logic [7:0] count
);

  // count router credits, saturating at 255
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (credit && !take && count != 8'hFF) begin
      count <= count + 8'd1;
    end else if (take && !credit && count != 8'h00) begin
      count <= count - 8'd1;
    end
  end

endmodule
