// PRBS checker

module rtm_prbs_check
  import rtm_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic [WIRES-1:0] aligned,
  input logic check_load,
  input logic check_count,
  input logic reference_run,
  input logic [7:0] count_index,
  output logic [WIRES-1:0] error_flag,
  output logic [7:0] selected_count
);

  logic [WIRES-1:0] reference;
  logic [WIRES-1:0] mismatch;
  logic [7:0] error_count [WIRES];

  rtm_prbs_gen u_reference (
    .clk(clk),
    .rst_n(rst_n),
    .run(reference_run),
    .word(reference)
  );

  assign mismatch = aligned ^ reference;

  // Load each cycle of the start step as if it were word 0, then count
  // with saturation.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int w = 0; w < WIRES; w++) begin
        error_count[w] <= 8'd0;
      end
    end else if (check_load) begin
      for (int w = 0; w < WIRES; w++) begin
        error_count[w] <= {7'd0, mismatch[w]};
      end
    end else if (check_count) begin
      for (int w = 0; w < WIRES; w++) begin
        if (mismatch[w] && error_count[w] != 8'hFF) begin
          error_count[w] <= error_count[w] + 8'd1;
        end
      end
    end
  end

  // flag wires with two or more errors
  always_comb begin
    for (int w = 0; w < WIRES; w++) begin
      error_flag[w] = error_count[w] >= 8'd2;
    end
  end

  // report the count of one wire
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      selected_count <= 8'd0;
    end else if (count_index < 8'(WIRES)) begin
      selected_count <= error_count[count_index];
    end else begin
      selected_count <= 8'd0;
    end
  end

endmodule
