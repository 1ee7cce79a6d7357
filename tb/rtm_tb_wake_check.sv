// Forwarded clock restart order

module rtm_tb_wake_check (
  input logic       core_clk,
  input logic [3:0] tx_fwd_clk
);

  import rtm_tb_pkg::*;

  longint cycle = 0;
  longint last_edge [4] = '{0, 0, 0, 0};
  longint restart [4] = '{0, 0, 0, 0};
  int restarts [4] = '{0, 0, 0, 0};
  bit stopped [4] = '{0, 0, 0, 0};

  // A channel counts as stopped after four core cycles without a forwarded clock edge.
  always @(posedge core_clk) begin
    cycle++;
    for (int channel = 0; channel < 4; channel++) begin
      if (cycle - last_edge[channel] > 4) begin
        stopped[channel] = 1;
      end
    end
  end

  for (genvar channel = 0; channel < 4; channel++) begin : edges
    always @(posedge tx_fwd_clk[channel]) begin
      if (stopped[channel]) begin
        restart[channel] = cycle;
        restarts[channel]++;
        stopped[channel] = 0;
      end
      last_edge[channel] = cycle;
    end
  end

  function automatic bit all_stopped();
    return stopped[0] && stopped[1] && stopped[2] && stopped[3];
  endfunction

  function automatic int restart_total();
    return restarts[0] + restarts[1] + restarts[2] + restarts[3];
  endfunction

  // Check one wake. Channels restart one per cycle in channel order, the last within
  // the wake limit of the cycle that asked for it (or of channel 0 when unknown).
  function automatic void check_wake(int restarts_before, longint cause_cycle);
    if (restart_total() != restarts_before + 4) begin
      fail($sformatf("wake: %0d forwarded clocks restarted, expected 4", restart_total() - restarts_before));
    end
    for (int channel = 1; channel < 4; channel++) begin
      if (restart[channel] != restart[0] + channel) begin
        fail($sformatf("wake: tx_fwd_clk[%0d] restarted in cycle %0d, channel 0 in cycle %0d", channel, restart[channel],
                       restart[0]));
      end
    end
    if (cause_cycle >= 0 && restart[3] - cause_cycle > WAKE_LIMIT) begin
      fail($sformatf("wake: tx_fwd_clk[3] restarted %0d cycles after the flit that woke the block", restart[3] - cause_cycle));
    end
    note($sformatf("wake: forwarded clocks restarted in cycles %0d to %0d (cause in cycle %0d)", restart[0], restart[3],
                   cause_cycle));
  endfunction

endmodule
