// Receive domain reset

module rtm_rx_reset (
  input logic core_clk,
  input logic core_rst_n,
  input logic rx_clk,
  output logic rx_rst_n,
  output logic rx_ready
);

  logic rx_running;
  logic reset_seen;

  // Hold the receive reset until the receive domain has been seen in it, so
  // that a reset that begins and ends while the forwarded clock is stopped
  // still reaches it. These two flip-flops are the source of the receive
  // reset, so they take none themselves.
  rtm_sync u_reset_sync (
    .clk(rx_clk),
    .rst_n(1'b1),
    .d(reset_seen),
    .q(rx_rst_n)
  );

  // Bring the receive reset state back. It starts at 1, so that a stopped
  // forwarded clock, which never enters reset, is never taken as ready.
  rtm_sync #(
    .RESET_VALUE(1'b1)
  ) u_state_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(rx_rst_n),
    .q(rx_running)
  );

  // ready once the receive domain was seen in reset and then out of it
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      reset_seen <= 1'b0;
      rx_ready <= 1'b0;
    end else begin
      if (!rx_running) begin
        reset_seen <= 1'b1;
      end
      if (reset_seen && rx_running) begin
        rx_ready <= 1'b1;
      end
    end
  end

endmodule
