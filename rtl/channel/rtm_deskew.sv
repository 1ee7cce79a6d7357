// Per-wire deskew

module rtm_deskew
  import rtm_pkg::*;
#(
  parameter int DESKEW_DEPTH = 4,
  localparam int OFFSET_BITS = $clog2(DESKEW_DEPTH)
) (
  input logic clk,
  input logic rst_n,
  input logic [WIRES-1:0] captured,
  input logic lock_clear,
  input logic lock_enable,
  input logic [OFFSET_BITS-1:0] lock_offset,
  output logic [WIRES-1:0] rising,
  output logic [WIRES-1:0] aligned_next,
  output logic [WIRES-1:0] aligned
);

  logic [WIRES-1:0] delayed [DESKEW_DEPTH-1];
  logic [OFFSET_BITS-1:0] offset [WIRES];
  logic [WIRES-1:0] found;

  // Delay line behind the capture register. It shifts every cycle and is
  // read only after it has filled, so it carries no reset.
  always_ff @(posedge clk) begin
    delayed[0] <= captured;
    for (int k = 1; k < DESKEW_DEPTH - 1; k++) begin
      delayed[k] <= delayed[k-1];
    end
  end

  assign rising = captured & ~delayed[0];

  // take the offset of each wire at its first rising edge in the lock frame
  always_ff @(posedge clk) begin
    if (!rst_n || lock_clear) begin
      for (int w = 0; w < WIRES; w++) begin
        offset[w] <= '0;
      end
      found <= '0;
    end else if (lock_enable) begin
      for (int w = 0; w < WIRES; w++) begin
        if (rising[w] && !found[w]) begin
          offset[w] <= lock_offset;
          found[w] <= 1'b1;
        end
      end
    end
  end

  // read each wire at its offset
  always_comb begin
    for (int w = 0; w < WIRES; w++) begin
      aligned_next[w] = captured[w];
      for (int k = 1; k < DESKEW_DEPTH; k++) begin
        if (offset[w] == OFFSET_BITS'(k)) begin
          aligned_next[w] = delayed[k-1][w];
        end
      end
    end
  end

  // output register, written every cycle
  always_ff @(posedge clk) begin
    aligned <= aligned_next;
  end

endmodule
