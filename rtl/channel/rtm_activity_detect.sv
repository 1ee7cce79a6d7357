// Forwarded clock activity detector

module rtm_activity_detect (
  input logic rx_clk,
  input logic rx_rst_n,
  input logic core_clk,
  input logic core_rst_n,
  output logic wake_request
);

  logic toggle;
  logic toggle_synced;
  logic [1:0] history;

  always_ff @(posedge rx_clk) begin
    if (!rx_rst_n) begin
      toggle <= 1'b0;
    end else begin
      toggle <= ~toggle;
    end
  end

  rtm_sync u_toggle_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(toggle),
    .q(toggle_synced)
  );

  // report a change within the last two core cycles
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      history <= 2'b00;
      wake_request <= 1'b0;
    end else begin
      history <= {history[0], toggle_synced};
      wake_request <= (toggle_synced != history[0]) || (history[0] != history[1]);
    end
  end

endmodule
