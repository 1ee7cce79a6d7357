// Flit landing register

module rtm_landing (
  input logic clk,
  input logic rst_n,
  input logic [479:0] flit_in_data,
  input logic flit_in_valid,
  output logic [479:0] land_data,
  output logic land_valid
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      land_valid <= 1'b0;
    end else begin
      land_valid <= flit_in_valid;
    end
  end

  // Payload is read only with land_valid, so it needs no reset.
  always_ff @(posedge clk) begin
    land_data <= flit_in_data;
  end

endmodule
