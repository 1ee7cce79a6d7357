// TX shift and launch

module rtm_tx_shift
  import rtm_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic [SLICE_BITS-1:0] slice_data,
  input logic [1:0] mode,
  input logic broadcast,
  input logic [WIRES-1:0][3:0] select,
  input logic [WIRES-1:0] prbs_word,
  output logic prbs_run,
  output logic [WIRES-1:0] wires
);

  localparam int PAD = MAX_BAD_WIRES;

  logic [SLICE_BITS-1:0] slice_q;
  logic [1:0] mode_q;
  logic broadcast_q;
  logic [PAD+SLICE_BITS+PAD-1:0] padded;
  logic [WIRES-1:0] shifted;

  // T5: the slice is overwritten every cycle, so it needs no reset
  always_ff @(posedge clk) begin
    slice_q <= slice_data;
  end

  // Reset to a broadcast of 0, so that the wires stay low in the first cycle
  // after a reset, before mode_q has taken the configured mode.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode_q <= TX_MODE_BROADCAST;
      broadcast_q <= 1'b0;
    end else begin
      mode_q <= mode;
      broadcast_q <= broadcast;
    end
  end

  assign prbs_run = mode_q == TX_MODE_PRBS;

  // Pad with zeros on both sides so that wire w reads padded[w - sel + 8]
  // and an index past the last data bit gives 0.
  assign padded = {{PAD{1'b0}}, slice_q, {PAD{1'b0}}};

  // shift mux
  always_comb begin
    for (int w = 0; w < WIRES; w++) begin
      shifted[w] = 1'b0;
      for (int s = 0; s <= MAX_BAD_WIRES; s++) begin
        if (select[w] == 4'(s)) begin
          shifted[w] = padded[w - s + PAD];
        end
      end
    end
  end

  // T6: launch registers drive the pins with no logic after them
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wires <= '0;
    end else begin
      case (mode_q)
        TX_MODE_BROADCAST: wires <= {WIRES{broadcast_q}};
        TX_MODE_PRBS: wires <= prbs_word;
        default: wires <= shifted;
      endcase
    end
  end

endmodule
