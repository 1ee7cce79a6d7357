// Core reset pipeline

module rtm_reset_pipe (
  input  logic clk,
  input  logic rst_n,
  output logic rst_n_out
);

  logic [2:0] stages;

  // shift ones in after release, clear all stages at once on assertion
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stages <= '0;
    end else begin
      stages <= {stages[1:0], 1'b1};
    end
  end

  assign rst_n_out = stages[2];

endmodule
