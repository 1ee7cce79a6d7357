// Flit latency checks and TX wire monitor

module rtm_tb_latency (
  input logic         core_clk,
  input logic         core_rst_n,
  input logic         flit_in_valid,
  input logic [479:0] flit_in_data,
  input logic         flit_out_valid,
  input logic [479:0] flit_out_data,
  input logic [135:0] tx_wires [4],
  input logic [3:0]   tx_fwd_clk,
  input logic [135:0] tx_bad [4],
  input logic [3:0]   rx_fwd_clk,
  input int           rx_tag [4],
  input int           partner_delivered
);

  import rtm_pkg::*;
  import rtm_tb_pkg::*;

  // measurement windows, opened by the test
  bit probe_tx = 0;
  bit probe_rx = 0;

  longint cycle = 0;
  longint edge_ps = 0;

  // $realtime reads as zero inside a cast under Verilator, so it goes through a variable.
  function automatic longint now_ps();
    real now_ns;
    now_ns = $realtime;
    return longint'(now_ns * 1000.0);
  endfunction

  // flits seen on the DUT's TX wires
  logic [511:0] tx_flit;
  bit tx_flit_good;
  int seen_count = 0;
  longint first_seen [int];
  longint presented [int];
  int pending [$];
  int tx_measured = 0;
  int tx_worst = 0;

  // idle entry as seen on the DUT's TX wires
  int tx_edges [4] = '{0, 0, 0, 0};
  int tx_edges_seen [4] = '{0, 0, 0, 0};
  bit tx_hold = 0;
  bit done_sent = 0;
  int flush_left = 0;
  int sleep_done_flits = 0;
  int sleep_ack_flits = 0;

  // capture cycle of each new flit on the DUT's RX wires
  longint arrival [int];
  int arrival_channels [int];
  bit arrival_probed [int];
  longint delivered_at [int];
  int rx_measured = 0;
  int rx_worst = 0;

  always @(posedge core_clk) begin
    int index;
    bit fresh_flit;
    logic [7:0] code;
    cycle++;
    edge_ps = now_ps();

    // decode what the DUT launched at the previous edge
    for (int channel = 0; channel < 4; channel++) begin
      tx_flit[128*channel+:128] = lane_unshift(tx_wires[channel], tx_bad[channel]);
    end
    tx_flit_good = crc_good(tx_flit);
    if (tx_flit_good && is_data(tx_flit) && payload_tagged(tx_flit[479:0], 0)) begin
      index = payload_index(tx_flit[479:0]);
      if (!first_seen.exists(index)) begin
        first_seen[index] = cycle;
        seen_count++;
      end
    end

    // From SLEEP_ACK or SLEEP_DONE on, the DUT sends no data flit until a forwarded clock
    // stops. SLEEP_DONE goes once, and 16 IDLE flits follow it on every channel before any
    // channel stops its clock.
    fresh_flit = 1;
    for (int channel = 0; channel < 4; channel++) begin
      fresh_flit &= tx_edges[channel] != tx_edges_seen[channel];
      tx_edges_seen[channel] = tx_edges[channel];
    end
    if (flush_left > 0 && !fresh_flit) begin
      fail($sformatf("a forwarded clock stopped %0d flits before the flush after SLEEP_DONE had left", flush_left));
    end
    if (!fresh_flit) begin
      tx_hold = 0;
    end
    if (tx_flit_good && fresh_flit) begin
      code = is_data(tx_flit) ? 8'h00 : control_code(tx_flit);
      if (flush_left > 0) begin
        if (code != MSG_IDLE) begin
          fail($sformatf("flit %0d of the flush after SLEEP_DONE is not IDLE (code 0x%02h)", 17 - flush_left, code));
        end
        flush_left--;
      end else if (code == MSG_SLEEP_DONE) begin
        if (done_sent) begin
          fail("the DUT sent SLEEP_DONE twice in one idle entry");
        end
        done_sent = 1;
        tx_hold = 1;
        flush_left = FLUSH_FLITS;
        sleep_done_flits++;
      end else if (code == MSG_SLEEP_ACK) begin
        tx_hold = 1;
        sleep_ack_flits++;
      end else if (code == MSG_ALIGN) begin
        tx_hold = 0;
        done_sent = 0;
      end else if (is_data(tx_flit) && tx_hold) begin
        fail("the DUT sent a data flit after SLEEP_ACK or SLEEP_DONE");
      end
    end
    if (!tx_flit_good && fresh_flit) begin
      tx_hold = 0;
      done_sent = 0;
    end

    // check that a flit presented in cycle k is on the wires by cycle k + 6
    if (core_rst_n && flit_in_valid) begin
      index = payload_index(flit_in_data);
      presented[index] = cycle;
      if (probe_tx && (index == 0 || first_seen.exists(index - 1)) && seen_count - partner_delivered < 32) begin
        pending.push_back(index);
      end
    end
    while (pending.size() > 0) begin
      index = pending[0];
      if (first_seen.exists(index)) begin
        if (first_seen[index] - presented[index] > TX_LATENCY_LIMIT) begin
          fail($sformatf("TX latency of flit %0d is %0d cycles", index, first_seen[index] - presented[index]));
        end
        tx_measured++;
        if (first_seen[index] - presented[index] > tx_worst) begin
          tx_worst = int'(first_seen[index] - presented[index]);
        end
        void'(pending.pop_front());
      end else if (cycle > presented[index] + TX_LATENCY_LIMIT) begin
        fail($sformatf("flit %0d presented in cycle %0d is not on stitch_tx by cycle %0d", index, presented[index],
                       presented[index] + TX_LATENCY_LIMIT));
        break;
      end else begin
        break;
      end
    end

    // check that a flit captured in cycle k is at flit_out by cycle k + 16
    if (flit_out_valid && payload_tagged(flit_out_data, 1)) begin
      index = payload_index(flit_out_data);
      delivered_at[index] = cycle;
      if (arrival_channels.exists(index) && arrival_channels[index] == 4 && arrival_probed[index]
          && probe_rx && (index == 0 || (delivered_at.exists(index - 1) && delivered_at[index-1] <= arrival[index]))) begin
        if (cycle - arrival[index] > RX_LATENCY_LIMIT) begin
          fail($sformatf("RX latency of flit %0d is %0d cycles", index, cycle - arrival[index]));
        end
        rx_measured++;
        if (cycle - arrival[index] > rx_worst) begin
          rx_worst = int'(cycle - arrival[index]);
        end
      end
    end
  end

  for (genvar channel = 0; channel < 4; channel++) begin : launch
    always @(posedge tx_fwd_clk[channel]) begin
      tx_edges[channel]++;
    end
  end

  // The capture edge belongs to the first core edge at or after it.
  for (genvar channel = 0; channel < 4; channel++) begin : capture
    always @(posedge rx_fwd_clk[channel]) begin
      int index;
      longint capture_cycle;
      index = rx_tag[channel];
      if (index >= 0) begin
        capture_cycle = (now_ps() == edge_ps) ? cycle : cycle + 1;
        if (!arrival_channels.exists(index)) begin
          arrival_channels[index] = 0;
          arrival[index] = capture_cycle;
          arrival_probed[index] = probe_rx;
        end
        arrival_channels[index]++;
        if (capture_cycle > arrival[index]) begin
          arrival[index] = capture_cycle;
        end
      end
    end
  end

endmodule
