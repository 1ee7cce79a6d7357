// TX lane map

module rtm_tx_lane_map
  import rtm_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic map_start,
  input logic map_shift,
  input logic map_bit,
  output logic [WIRES-1:0][3:0] select
);

  logic start_q;
  logic shift_q;
  logic bit_q;
  logic [3:0] bad_count;
  logic [3:0] count_before;
  logic [3:0] count_after;

  // register the load controls at the partition input
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_q <= 1'b0;
      shift_q <= 1'b0;
      bit_q <= 1'b0;
    end else begin
      start_q <= map_start;
      shift_q <= map_shift;
      bit_q <= map_bit;
    end
  end

  // count bad wires below the next wire, saturating at 8
  assign count_before = start_q ? 4'd0 : bad_count;
  assign count_after = (bit_q && count_before != 4'(MAX_BAD_WIRES)) ? count_before + 4'd1 : count_before;

  // Shift each select in from the top end, so that after 136 shifts the
  // first wire sent (wire 0) sits at index 0. A wire's select counts the
  // bad wires strictly below it, which makes a bad wire repeat the bit of
  // the good wire above it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bad_count <= 4'd0;
      select <= '0;
    end else begin
      if (start_q || shift_q) begin
        bad_count <= shift_q ? count_after : count_before;
      end
      if (shift_q) begin
        select <= {count_before, select[WIRES-1:1]};
      end
    end
  end

endmodule
