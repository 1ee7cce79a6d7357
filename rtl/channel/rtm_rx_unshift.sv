// RX unshift

module rtm_rx_unshift
  import rtm_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic load_shift,
  input logic [3:0] load_select,
  input logic [WIRES-1:0] wires,
  output logic [SLICE_BITS-1:0] data
);

  logic [SLICE_BITS-1:0][3:0] select;

  // Load the selects serially from the top end, data bit 0 first, so that
  // after 128 shifts bit 0's select sits at index 0.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select <= '0;
    end else if (load_shift) begin
      select <= {load_select, select[SLICE_BITS-1:1]};
    end
  end

  // data bit d comes from wire d + select[d]
  always_comb begin
    for (int d = 0; d < SLICE_BITS; d++) begin
      data[d] = 1'b0;
      for (int s = 0; s <= MAX_BAD_WIRES; s++) begin
        if (select[d] == 4'(s)) begin
          data[d] = wires[d + s];
        end
      end
    end
  end

endmodule
