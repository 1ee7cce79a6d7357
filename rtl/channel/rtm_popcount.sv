// Two-stage population count

module rtm_popcount #(
  parameter int WIDTH = 136,
  parameter int GROUP = 16,
  localparam int COUNT_BITS = $clog2(WIDTH + 1)
) (
  input logic clk,
  input logic [WIDTH-1:0] bits,
  output logic [COUNT_BITS-1:0] count
);

  localparam int GROUPS = (WIDTH + GROUP - 1) / GROUP;
  localparam int GROUP_BITS = $clog2(GROUP + 1);

  logic [GROUPS*GROUP-1:0] padded;
  logic [GROUP_BITS-1:0] group_node [GROUPS][2*GROUP];
  logic [GROUP_BITS-1:0] group_count [GROUPS];
  logic [COUNT_BITS-1:0] total_node [2*GROUPS];

  assign padded = {{(GROUPS * GROUP - WIDTH){1'b0}}, bits};

  // Both sums are written as binary trees, leaves at the top half of the
  // node array, so that no ripple chain runs through every operand.
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_node[g][0] = '0;
      for (int b = 0; b < GROUP; b++) begin
        group_node[g][GROUP + b] = GROUP_BITS'(padded[g * GROUP + b]);
      end
      for (int n = GROUP - 1; n > 0; n--) begin
        group_node[g][n] = group_node[g][2 * n] + group_node[g][2 * n + 1];
      end
    end
  end

  always_comb begin
    total_node[0] = '0;
    for (int g = 0; g < GROUPS; g++) begin
      total_node[GROUPS + g] = COUNT_BITS'(group_count[g]);
    end
    for (int n = GROUPS - 1; n > 0; n--) begin
      total_node[n] = total_node[2 * n] + total_node[2 * n + 1];
    end
  end

  // Both stages are plain pipeline registers that take new bits every
  // cycle, so they carry no reset.
  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      group_count[g] <= group_node[g][1];
    end
    count <= total_node[1];
  end

endmodule
