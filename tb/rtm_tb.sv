// Bombazine-RTM top-level testbench

`timescale 1ns/1ps

module rtm_tb;

  import rtm_pkg::*;
  import rtm_tb_pkg::*;

  // clocks and resets
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic partner_rst_n = 1'b0;
  real period_ns;
  int period_ps;
  string test_name;
  longint cycle = 0;
  real watchdog_ns = 60000.0;
  int partner_phase_ps = 300;
  logic [11:0] unmapped_addresses [5] = '{12'h024, 12'h02C, 12'h03C, 12'h048, 12'hFFC};

  // DUT ports
  logic [479:0] flit_in_data;
  logic         flit_in_valid;
  logic         flit_in_credit;
  logic [479:0] flit_out_data;
  logic         flit_out_valid;
  logic         flit_out_credit;
  logic [135:0] stitch_tx0_data, stitch_tx1_data, stitch_tx2_data, stitch_tx3_data;
  logic [135:0] stitch_rx0_data, stitch_rx1_data, stitch_rx2_data, stitch_rx3_data;
  logic [3:0]   tx_fwd_clk;
  logic [3:0]   rx_fwd_clk;
  logic         ahb_hresetn;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic         ahb_hready;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         ahb_irq;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [19:0]  scan_in = '0;
  logic [19:0]  scan_out;

  // The DUT's flip-flops sit behind the core clock mux and gates, so a port
  // that changes on the rising edge of core_clk would race with them in a
  // zero-delay simulation. The router side drives 100 ps after the edge and
  // samples the DUT's outputs at the falling edge.
  logic         dut_core_rst_n;
  logic [479:0] dut_flit_in_data;
  logic         dut_flit_in_valid;
  logic         dut_flit_in_credit;
  logic [479:0] dut_flit_out_data;
  logic         dut_flit_out_valid;
  logic         dut_flit_out_credit;

  assign #0.1 dut_core_rst_n = core_rst_n;
  assign #0.1 dut_flit_in_data = flit_in_data;
  assign #0.1 dut_flit_in_valid = flit_in_valid;
  assign #0.1 dut_flit_out_credit = flit_out_credit;

  always @(negedge core_clk) begin
    flit_in_credit <= dut_flit_in_credit;
    flit_out_data <= dut_flit_out_data;
    flit_out_valid <= dut_flit_out_valid;
  end

  rtm_top dut (
    .core_clk        (core_clk),
    .core_rst_n      (dut_core_rst_n),
    .flit_in_data    (dut_flit_in_data),
    .flit_in_valid   (dut_flit_in_valid),
    .flit_in_credit  (dut_flit_in_credit),
    .flit_out_data   (dut_flit_out_data),
    .flit_out_valid  (dut_flit_out_valid),
    .flit_out_credit (dut_flit_out_credit),
    .stitch_tx0_data (stitch_tx0_data),
    .stitch_tx1_data (stitch_tx1_data),
    .stitch_tx2_data (stitch_tx2_data),
    .stitch_tx3_data (stitch_tx3_data),
    .tx_fwd_clk      (tx_fwd_clk),
    .stitch_rx0_data (stitch_rx0_data),
    .stitch_rx1_data (stitch_rx1_data),
    .stitch_rx2_data (stitch_rx2_data),
    .stitch_rx3_data (stitch_rx3_data),
    .rx_fwd_clk      (rx_fwd_clk),
    .fabric_clk      (fabric_clk),
    .ahb_hresetn     (ahb_hresetn),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hready      (ahb_hready),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_irq         (ahb_irq),
    .scan_clk        (scan_clk),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // stitch wires by channel, with DUT TX channel c facing partner RX channel 3 - c
  logic [135:0] dut_tx [4];
  logic [135:0] dut_rx [4];
  logic [135:0] partner_tx [4];
  logic [135:0] partner_rx [4];
  logic [135:0] partner_tx_by_dut [4];
  logic [3:0]   partner_tx_fwd_clk;
  logic [3:0]   partner_rx_fwd_clk;
  int           partner_tx_tag [4];
  int           rx_tag [4];
  int           partner_tx_position [4];
  int           rx_position [4];
  int           no_position [4];
  logic [135:0] tx_known_bad [4];
  logic [135:0] rx_known_bad [4];
  logic [135:0] tx_delay_mask [4][8];
  logic [135:0] rx_delay_mask [4][8];
  logic [135:0] partner_known_bad [4];
  logic [135:0] tx_lane_map [4];
  logic [135:0] partner_delay_mask [4][8];
  logic [135:0] tx_faulty [4];
  logic [135:0] sent_mask [4];
  int           prbs_started [4];
  int           prbs_done [4];
  int           partner_prbs_started [4];
  int           partner_prbs_done [4];

  assign dut_tx[0] = stitch_tx0_data;
  assign dut_tx[1] = stitch_tx1_data;
  assign dut_tx[2] = stitch_tx2_data;
  assign dut_tx[3] = stitch_tx3_data;
  assign stitch_rx0_data = dut_rx[0];
  assign stitch_rx1_data = dut_rx[1];
  assign stitch_rx2_data = dut_rx[2];
  assign stitch_rx3_data = dut_rx[3];
  assign ahb_hready = ahb_hreadyout;

  for (genvar channel = 0; channel < 4; channel++) begin : turn
    assign rx_fwd_clk[channel] = partner_tx_fwd_clk[3-channel];
    assign partner_tx_by_dut[channel] = partner_tx[3-channel];
    assign rx_tag[channel] = partner_tx_tag[3-channel];
    assign rx_position[channel] = partner_tx_position[3-channel];
    assign no_position[channel] = -1;
    assign partner_rx_fwd_clk[channel] = tx_fwd_clk[3-channel];
    assign partner_rx[channel] = tx_faulty[3-channel];
    assign partner_known_bad[channel] = tx_known_bad[3-channel];
    assign tx_lane_map[channel] = u_partner.rx_mask[3-channel];
    assign partner_prbs_started[channel] = prbs_started[3-channel];
    assign partner_prbs_done[channel] = prbs_done[3-channel];
    for (genvar delay = 0; delay < 8; delay++) begin : taps
      assign partner_delay_mask[channel][delay] = tx_delay_mask[3-channel][delay];
    end
  end

  // fault injectors, indexed by DUT channel
  rtm_tb_wire_faults u_tx_faults (
    .capture_clock  (tx_fwd_clk),
    .clean          (dut_tx),
    .round_position (no_position),
    .faulty         (tx_faulty),
    .known_bad      (tx_known_bad),
    .delay_mask     (tx_delay_mask)
  );

  rtm_tb_wire_faults u_rx_faults (
    .capture_clock  (rx_fwd_clk),
    .clean          (partner_tx_by_dut),
    .round_position (rx_position),
    .faulty         (dut_rx),
    .known_bad      (rx_known_bad),
    .delay_mask     (rx_delay_mask)
  );

  // partner and the routers on both sides
  logic         partner_clk = 1'b0;
  logic [479:0] partner_in_data;
  logic         partner_in_valid;
  logic         partner_in_credit;
  logic [479:0] partner_out_data;
  logic         partner_out_valid;
  logic         partner_out_credit;

  rtm_tb_partner u_partner (
    .clock           (partner_clk),
    .reset_n         (partner_rst_n),
    .flit_in_data    (partner_in_data),
    .flit_in_valid   (partner_in_valid),
    .flit_in_credit  (partner_in_credit),
    .flit_out_data   (partner_out_data),
    .flit_out_valid  (partner_out_valid),
    .flit_out_credit (partner_out_credit),
    .tx_data         (partner_tx),
    .tx_fwd_clk      (partner_tx_fwd_clk),
    .tx_tag          (partner_tx_tag),
    .tx_position     (partner_tx_position),
    .rx_data         (partner_rx),
    .rx_fwd_clk      (partner_rx_fwd_clk),
    .rx_known_bad    (partner_known_bad),
    .rx_delay_mask   (partner_delay_mask),
    .rx_prbs_started (partner_prbs_started),
    .rx_prbs_done    (partner_prbs_done)
  );

  rtm_tb_router #(.DIRECTION(0), .NAME("DUT router")) u_router (
    .clock           (core_clk),
    .reset_n         (core_rst_n),
    .flit_in_data    (flit_in_data),
    .flit_in_valid   (flit_in_valid),
    .flit_in_credit  (flit_in_credit),
    .flit_out_data   (flit_out_data),
    .flit_out_valid  (flit_out_valid),
    .flit_out_credit (flit_out_credit)
  );

  rtm_tb_router #(.DIRECTION(1), .NAME("partner router")) u_partner_router (
    .clock           (partner_clk),
    .reset_n         (partner_rst_n),
    .flit_in_data    (partner_in_data),
    .flit_in_valid   (partner_in_valid),
    .flit_in_credit  (partner_in_credit),
    .flit_out_data   (partner_out_data),
    .flit_out_valid  (partner_out_valid),
    .flit_out_credit (partner_out_credit)
  );

  // scoreboards, one per direction
  rtm_tb_scoreboard #(.DIRECTION(0), .NAME("DUT to partner")) u_outbound (
    .send_clock       (core_clk),
    .sender_reset_n   (core_rst_n),
    .send_valid       (flit_in_valid),
    .send_data        (flit_in_data),
    .send_credit      (flit_in_credit),
    .receive_clock    (partner_clk),
    .receiver_reset_n (partner_rst_n),
    .receive_valid    (partner_out_valid),
    .receive_data     (partner_out_data)
  );

  rtm_tb_scoreboard #(.DIRECTION(1), .NAME("partner to DUT")) u_inbound (
    .send_clock       (partner_clk),
    .sender_reset_n   (partner_rst_n),
    .send_valid       (partner_in_valid),
    .send_data        (partner_in_data),
    .send_credit      (partner_in_credit),
    .receive_clock    (core_clk),
    .receiver_reset_n (core_rst_n),
    .receive_valid    (flit_out_valid),
    .receive_data     (flit_out_data)
  );

  // checkers
  for (genvar channel = 0; channel < 4; channel++) begin : rounds
    rtm_tb_round_check #(.CHANNEL(channel)) u_round (
      .clock      (tx_fwd_clk[channel]),
      .core_rst_n (core_rst_n),
      .wires      (dut_tx[channel])
    );
    assign prbs_started[channel] = u_round.prbs_started;
    assign prbs_done[channel] = u_round.prbs_done;
    assign sent_mask[channel] = u_round.last_mask;
  end

  rtm_tb_latency u_latency (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .flit_in_valid     (flit_in_valid),
    .flit_in_data      (flit_in_data),
    .flit_out_valid    (flit_out_valid),
    .flit_out_data     (flit_out_data),
    .tx_wires          (dut_tx),
    .tx_fwd_clk        (tx_fwd_clk),
    .tx_bad            (tx_lane_map),
    .rx_fwd_clk        (rx_fwd_clk),
    .rx_tag            (rx_tag),
    .partner_delivered (u_partner_router.received)
  );

  rtm_tb_wake_check u_wake (
    .core_clk   (core_clk),
    .tx_fwd_clk (tx_fwd_clk)
  );

  rtm_tb_reset_check u_reset_check (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .fabric_clk     (fabric_clk),
    .ahb_hresetn    (ahb_hresetn),
    .flit_in_credit (flit_in_credit),
    .flit_out_valid (flit_out_valid),
    .tx_fwd_clk     (tx_fwd_clk),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_irq        (ahb_irq)
  );

  rtm_tb_ahb_master u_ahb (
    .clock   (fabric_clk),
    .hresetn (ahb_hresetn),
    .hsel    (ahb_hsel),
    .haddr   (ahb_haddr),
    .htrans  (ahb_htrans),
    .hwrite  (ahb_hwrite),
    .hsize   (ahb_hsize),
    .hwdata  (ahb_hwdata),
    .hready  (ahb_hready),
    .hrdata  (ahb_hrdata),
    .hresp   (ahb_hresp)
  );

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.9412;
    end
    period_ps = int'(period_ns * 1000.0);
    forever begin
      #((period_ps / 2) / 1000.0);
      core_clk = 1'b1;
      #((period_ps - period_ps / 2) / 1000.0);
      core_clk = 1'b0;
    end
  end

  // partner clock at the same period and its own phase
  initial begin
    #0.05;
    #(partner_phase_ps / 1000.0);
    forever begin
      partner_clk = 1'b1;
      #((period_ps - period_ps / 2) / 1000.0);
      partner_clk = 1'b0;
      #((period_ps / 2) / 1000.0);
    end
  end

  initial forever #1.0 fabric_clk = ~fabric_clk;
  initial forever #5.0 scan_clk = ~scan_clk;

  always @(posedge core_clk) begin
    cycle++;
  end

  // tell the partner when the DUT's core reset ends
  always @(posedge core_rst_n) begin
    u_partner.dut_reset_released();
  end

  // No flit of the partner's old numbering may leave the DUT once its renumbered flag was out.
  int old_deliveries = 0;

  always @(posedge core_clk) begin
    int index;
    if (core_rst_n && flit_out_valid && payload_tagged(flit_out_data, 1)) begin
      index = payload_index(flit_out_data);
      if (u_inbound.epoch_of.exists(index) && u_inbound.epoch_of[index] < u_inbound.epoch) begin
        old_deliveries++;
        if (u_partner.renumbered_seen) begin
          fail($sformatf("the DUT delivered flit %0d of the partner's old numbering after sending its renumbered flag",
                         index));
        end
      end
    end
  end

  // watchdog
  initial begin
    forever begin
      #1000;
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
      end
    end
  end

  // register access
  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    u_ahb.write(address, data);
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    u_ahb.read(address, data);
  endtask

  task automatic expect_reg(logic [11:0] address, logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) != (value & mask)) begin
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h", what, address, data, value, mask));
    end
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // Status shadows trail the core domain by about 10 fabric cycles.
  task automatic settle_status();
    repeat (24) @(posedge fabric_clk);
  endtask

  task automatic wait_link_up(int limit, string what);
    logic [31:0] status;
    logic [31:0] control;
    longint start;
    start = cycle;
    forever begin
      reg_read(REG_STATUS, status);
      if (status[2:0] == LINK_ACTIVE && u_partner.link == LINK_UP && u_partner.sleep_state == SLEEP_NONE) begin
        break;
      end
      if (cycle - start > limit) begin
        reg_read(REG_CTRL, control);
        fail($sformatf("%s: link not active after %0d cycles (STATUS 0x%08h with CTRL 0x%08h, partner link state %0d)", what,
                       limit, status, control, u_partner.link));
      end
      wait_cycles(40);
    end
    note($sformatf("%s: link active after %0d cycles", what, cycle - start));
  endtask

  // Ask for a retrain over CTRL and wait until both sides are up again.
  task automatic retrain_and_wait(string what);
    int ups;
    longint start;
    ups = u_partner.link_ups;
    start = cycle;
    reg_write(REG_CTRL, CTRL_LINK_ENABLE | CTRL_RETRAIN);
    while (u_partner.link_ups == ups) begin
      if (cycle - start > 12000) fail($sformatf("%s: the partner saw no link-up within 12000 cycles", what));
      wait_cycles(50);
    end
    wait_link_up(12000, what);
  endtask

  task automatic wait_status_state(logic [2:0] state, int limit, string what);
    logic [31:0] status;
    longint start;
    start = cycle;
    do begin
      wait_cycles(20);
      reg_read(REG_STATUS, status);
      if (cycle - start > limit) begin
        fail($sformatf("%s: STATUS 0x%08h shows no link state %0d after %0d cycles", what, status, state, limit));
      end
    end while (status[2:0] != state);
  endtask

  // Wait for the partner's next link-up after a failed idle entry, then for both sides.
  task automatic wait_retrain(int ups, string what);
    longint start;
    start = cycle;
    while (u_partner.link_ups == ups) begin
      if (cycle - start > 12000) fail($sformatf("%s: no retrain and link-up within 12000 cycles", what));
      wait_cycles(20);
    end
    wait_link_up(12000, what);
  endtask

  task automatic wait_asleep(int limit, string what);
    logic [31:0] status;
    longint start;
    start = cycle;
    forever begin
      reg_read(REG_STATUS, status);
      if (status[2:0] == LINK_ASLEEP && status[3] && u_partner.sleep_state == SLEEP_ASLEEP) begin
        break;
      end
      if (cycle - start > limit) begin
        fail($sformatf("%s: not asleep after %0d cycles (STATUS 0x%08h, partner sleep state %0d)", what, limit, status,
                       u_partner.sleep_state));
      end
      wait_cycles(20);
    end
    note($sformatf("%s: both sides asleep", what));
  endtask

  // traffic
  task automatic set_traffic(int dut_percent, int partner_percent);
    u_router.send_percent = dut_percent;
    u_partner_router.send_percent = partner_percent;
  endtask

  task automatic drain(int limit, string what);
    longint start;
    set_traffic(0, 0);
    u_router.hold_credits = 0;
    u_partner_router.hold_credits = 0;
    u_router.stall_percent = 0;
    u_partner_router.stall_percent = 0;
    start = cycle;
    while (!(u_outbound.drained() && u_inbound.drained() && u_router.idle() && u_partner_router.idle())) begin
      if (cycle - start > limit) begin
        fail($sformatf("%s: flits missing after %0d cycles: DUT to partner %0d of %0d, partner to DUT %0d of %0d", what,
                       limit, u_outbound.next_expected, u_outbound.sent, u_inbound.next_expected, u_inbound.sent));
      end
      wait_cycles(10);
    end
    note($sformatf("%s: drained, %0d flits out and %0d flits in delivered", what, u_outbound.received, u_inbound.received));
  endtask

  // lane maps
  task automatic read_mask(int channel, output logic [135:0] mask);
    logic [31:0] data;
    mask = '0;
    for (int word = 0; word < 5; word++) begin
      reg_write(REG_MAP_INDEX, (word << 2) | channel);
      settle_status();
      reg_read(REG_MASK_DATA, data);
      if (word < 4) begin
        mask[32*word+:32] = data;
      end else begin
        mask[135:128] = data[7:0];
      end
    end
  endtask

  task automatic read_error_count(int channel, int wire_index, output int count);
    logic [31:0] data;
    reg_write(REG_COUNT_INDEX, (wire_index << 8) | channel);
    settle_status();
    reg_read(REG_COUNT_DATA, data);
    count = int'(data[7:0]);
  endtask

  // Compare COUNT_DATA of the listed wires with the PRBS errors that their faults imply.
  task automatic check_counts(int channel, logic [135:0] wires, string what);
    int count, expected, checked;
    checked = 0;
    for (int wire_index = 0; wire_index < WIRES; wire_index++) begin
      expected = u_rx_faults.expected_count(channel, wire_index);
      if (wires[wire_index] && expected >= 0) begin
        read_error_count(channel, wire_index, count);
        if (count != expected) begin
          fail($sformatf("%s: COUNT_DATA of RX wire %0d.%0d is %0d, expected %0d", what, channel, wire_index, count,
                         expected));
        end
        checked++;
      end
    end
    note($sformatf("%s: %0d PRBS error counts of RX channel %0d as expected", what, checked, channel));
  endtask

  // MASK_DATA alone, for trainings that end with a failed channel
  task automatic check_mask_data(logic [135:0] forced [4], string what);
    logic [135:0] mask;
    logic [135:0] expected;
    for (int channel = 0; channel < 4; channel++) begin
      expected = rx_known_bad[channel] | forced[channel];
      read_mask(channel, mask);
      if (mask != expected) begin
        fail($sformatf("%s: MASK_DATA of RX channel %0d is %h, expected %h", what, channel, mask, expected));
      end
    end
    note($sformatf("%s: MASK_DATA matches the wires broken on every channel", what));
  endtask

  task automatic write_forced(int channel, logic [135:0] forced);
    for (int word = 0; word < 5; word++) begin
      reg_write(REG_MAP_INDEX, (word << 2) | channel);
      reg_write(REG_MAP_DATA, (word < 4) ? forced[32*word+:32] : {24'h0, forced[135:128]});
    end
    reg_write(REG_MAP_INDEX, 0);
  endtask

  // Check the DUT's RX masks, as read over AHB and as sent to the partner in its lane maps.
  task automatic check_masks(logic [135:0] forced [4], string what);
    logic [135:0] mask;
    logic [135:0] expected;
    for (int channel = 0; channel < 4; channel++) begin
      expected = rx_known_bad[channel] | forced[channel];
      read_mask(channel, mask);
      if (mask != expected) begin
        fail($sformatf("%s: MASK_DATA of RX channel %0d is %h, expected %h", what, channel, mask, expected));
      end
      if (u_partner.decoded_mask[channel] != expected) begin
        fail($sformatf("%s: lane map for RX channel %0d decoded by the partner is %h, expected %h", what, channel,
                       u_partner.decoded_mask[channel], expected));
      end
      if (sent_mask[3-channel] != expected) begin
        fail($sformatf("%s: lane map frame for RX channel %0d on TX channel %0d is %h, expected %h", what, channel,
                       3 - channel, sent_mask[3-channel], expected));
      end
    end
    note($sformatf("%s: RX masks match the wires broken on every channel", what));
  endtask

  task automatic expect_counters(int rewinds, int retrains, string what);
    logic [31:0] data;
    reg_read(REG_REWINDS, data);
    if (data[15:0] != rewinds[15:0] || data[31:16] != retrains[15:0]) begin
      fail($sformatf("%s: REWINDS reads %0d rewinds and %0d retrains, expected %0d and %0d", what, data[15:0], data[31:16],
                     rewinds, retrains));
    end
  endtask

  task automatic expect_no_fifo_error(string what);
    logic [31:0] data;
    reg_read(REG_STATUS, data);
    if (data[11:8] != 4'd0) begin
      fail($sformatf("%s: STATUS shows FIFO errors 0x%0h", what, data[11:8]));
    end
    reg_read(REG_IRQ_STATUS, data);
    if (data[IRQ_FIFO_ERROR]) begin
      fail($sformatf("%s: IRQ_STATUS shows a FIFO error", what));
    end
  endtask

  // reset and training
  // Reset both sides and wait for the link. Without sleep, both sides have sleep_enable
  // clear before the link comes up, so that no idle entry starts between steps.
  task automatic start_up(bit sleep);
    release_resets(sleep);
    wait_link_up(12000, "start-up");
  endtask

  task automatic release_resets(bit sleep);
    logic [31:0] data;
    note($sformatf("core_clk period %0d ps, partner phase %0d ps", period_ps, partner_phase_ps));
    wait_cycles(12);

    // release the AHB reset, then both core resets
    u_ahb.reset_release(2);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(posedge partner_clk);
    partner_rst_n <= 1'b1;

    reg_read(REG_ID, data);
    if (data != ID_VALUE) begin
      fail($sformatf("ID reads 0x%08h", data));
    end
    expect_reg(REG_CTRL, 32'hF, 32'h3, "CTRL after reset");
    expect_reg(REG_IDLE_CYCLES, 32'hFFFF, 32'h40, "IDLE_CYCLES after reset");
    if (!sleep) begin
      reg_write(REG_CTRL, CTRL_LINK_ENABLE);
      u_partner.sleep_enable = 0;
    end
  endtask

  task automatic finish_run();
    logic [31:0] data;
    if (run_failed) return;
    if (u_partner.align_count_errors != 0) begin
      fail($sformatf("%0d ALIGN flits from the DUT broke the count sequence", u_partner.align_count_errors));
    end
    if (u_reset_check.checks == 0) begin
      fail("reset checks never ran");
    end
    note($sformatf("latency: TX %0d flits measured, worst %0d; RX %0d flits measured, worst %0d", u_latency.tx_measured,
                   u_latency.tx_worst, u_latency.rx_measured, u_latency.rx_worst));
    note($sformatf("delivered %0d flits out and %0d in; %0d lost and %0d delivered again with resets",
                   u_outbound.received, u_inbound.received, u_outbound.lost + u_inbound.lost,
                   u_outbound.redelivered + u_inbound.redelivered));
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
    $finish;
  endtask

  // tests
  task automatic run_latency_probes(int flits);
    note("latency probes, one flit at a time in each direction");
    u_latency.probe_tx = 1;
    u_latency.probe_rx = 1;
    for (int flit = 0; flit < flits; flit++) begin
      u_router.send_burst(1);
      u_partner_router.send_burst(1);
      wait_cycles(24);
    end
    u_latency.probe_tx = 0;
    u_latency.probe_rx = 0;
    if (u_latency.tx_measured < flits * 9 / 10 || u_latency.rx_measured < flits * 9 / 10) begin
      fail($sformatf("latency probes: only %0d TX and %0d RX flits measured of %0d", u_latency.tx_measured,
                     u_latency.rx_measured, flits));
    end
  endtask

  task automatic test_workload();
    int dut_before, partner_before;
    longint partner_cycles_before;
    real dut_rate, partner_rate, gbps;
    longint window_start;
    logic [31:0] data;

    start_up(0);
    run_latency_probes(100);
    drain(2000, "probes");

    note("sustained traffic in both directions");
    u_router.credit_delay_max = 8;
    u_partner_router.credit_delay_max = 8;
    set_traffic(100, 100);
    wait_cycles(600);
    dut_before = u_router.received;
    partner_before = u_partner_router.received;
    partner_cycles_before = u_partner_router.now;
    window_start = cycle;
    $display("FIGURE steady_start_ns %0.1f", $realtime);
    wait_cycles(4000);
    $display("FIGURE steady_end_ns %0.1f", $realtime);
    dut_rate = real'(u_router.received - dut_before) / real'(cycle - window_start);
    partner_rate = real'(u_partner_router.received - partner_before) / real'(u_partner_router.now - partner_cycles_before);
    gbps = ((dut_rate < partner_rate) ? dut_rate : partner_rate) * 480.0 * 1.0625;
    note($sformatf("steady window: %0.4f flits a cycle in, %0.4f out", dut_rate, partner_rate));
    $display("FIGURE payload_gbps %0.2f", gbps);

    note("traffic with random back-pressure");
    set_traffic(70, 70);
    u_router.stall_percent = 40;
    u_partner_router.stall_percent = 40;
    wait_cycles(1500);
    drain(3000, "workload");

    expect_counters(0, 0, "workload");
    expect_reg(REG_CRC_ERRORS, 32'hFFFF, 0, "CRC_ERRORS after clean traffic");
    expect_no_fifo_error("workload");
    if (u_partner.rewinds != 0 || u_partner.retrains != 0 || u_partner.crc_errors != 0) begin
      fail($sformatf("partner saw %0d rewinds, %0d retrains and %0d CRC errors on a clean link", u_partner.rewinds,
                     u_partner.retrains, u_partner.crc_errors));
    end
    finish_run();
  endtask

  // Wait until the DUT has sent only IDLE flits for a while, so that its window is closed.
  task automatic wait_dut_idles(int run, int limit);
    int idles;
    longint start;
    idles = 0;
    start = cycle;
    while (idles < run) begin
      @(posedge core_clk);
      if (u_latency.tx_flit_good && !is_data(u_latency.tx_flit) && control_code(u_latency.tx_flit) == MSG_IDLE) begin
        idles++;
      end else begin
        idles = 0;
      end
      if (cycle - start > limit) begin
        fail("the DUT never settled to IDLE flits");
      end
    end
  endtask

  function automatic bit dut_sends(logic [7:0] code);
    return u_latency.tx_flit_good && !is_data(u_latency.tx_flit) && control_code(u_latency.tx_flit) == code;
  endfunction

  task automatic wait_dut_sends(logic [7:0] code, int limit, string what);
    longint start;
    start = cycle;
    while (!dut_sends(code)) begin
      if (cycle - start > limit) begin
        fail($sformatf("%s: the DUT sent no control flit 0x%02h within %0d cycles", what, code, limit));
      end
      @(posedge core_clk);
    end
  endtask

  // Count the flits of one message that the DUT sends in a row. A training must follow
  // within a few cycles, with no good flit on the DUT's TX wires.
  task automatic count_dut_run(logic [7:0] code, int limit, string what, output int count);
    int gap;
    wait_dut_sends(code, limit, what);
    count = 0;
    while (dut_sends(code)) begin
      count++;
      if (count > limit) begin
        fail($sformatf("%s: the DUT still sends control flit 0x%02h after %0d cycles", what, code, limit));
      end
      @(posedge core_clk);
    end
    gap = 0;
    while (u_latency.tx_flit_good) begin
      gap++;
      if (gap > 8) begin
        fail($sformatf("%s: after %0d flits 0x%02h the DUT goes on sending good flits, not a training", what, count,
                       code));
      end
      @(posedge core_clk);
    end
    note($sformatf("%s: %0d flits 0x%02h in a row, then a training", what, count, code));
  endtask

  task automatic read_retrains(output int retrains);
    logic [31:0] data;
    settle_status();
    reg_read(REG_REWINDS, data);
    retrains = int'(data[31:16]);
  endtask

  task automatic expect_retrains(int expected, string what);
    int retrains;
    read_retrains(retrains);
    if (retrains != expected) begin
      fail($sformatf("%s: REWINDS shows %0d retrains, expected %0d", what, retrains, expected));
    end
  endtask

  task automatic test_crc_errors();
    logic [31:0] data;
    int base_crc;
    int into_dut, into_partner, partner_crc_before, idles_before;
    int channel, wire_index;

    // A burst in the trailer of every lane map frame on RX channel 0 makes the DUT reject
    // them all, so the link must stay in training until the bursts stop.
    note("damaged lane map frames on RX channel 0");
    u_rx_faults.burst_at(0, MAP_STEP + 15 + WIRES + 8);
    release_resets(0);
    wait_cycles(3500);
    expect_reg(REG_STATUS, 32'h7, 32'h1, "STATUS while every lane map frame on RX channel 0 is damaged");
    if (u_partner.link != LINK_TRAINING) fail("the partner left training while the DUT took no lane map on RX channel 0");
    u_rx_faults.burst_at(0, -1);
    wait_link_up(12000, "start-up");
    reg_read(REG_CRC_ERRORS, data);
    base_crc = int'(data[15:0]);
    partner_crc_before = u_partner.crc_errors;
    into_dut = 0;
    into_partner = 0;

    note("single bit flips in both directions under traffic");
    set_traffic(80, 80);
    for (int flip = 0; flip < 24; flip++) begin
      wait_cycles($urandom_range(300, 150));
      channel = $urandom_range(3);
      wire_index = $urandom_range(127);
      if (flip % 2 == 0) begin
        u_rx_faults.flip_wire(channel, wire_index);
        into_dut++;
      end else begin
        u_tx_faults.flip_wire(channel, wire_index);
        into_partner++;
      end
    end
    wait_cycles(400);

    note("damaged IDLE into the DUT while the DUT's router stalls");
    u_router.hold_credits = 1;
    set_traffic(0, 100);
    while (u_partner.send_number - u_partner.oldest < WINDOW) begin
      wait_cycles(10);
    end
    wait_cycles(100);
    idles_before = u_partner.damaged_flits;
    u_partner.damage_wire = $urandom_range(127);
    u_partner.damage_channel = $urandom_range(3);
    while (u_partner.damaged_flits == idles_before) begin
      wait_cycles(1);
    end
    into_dut++;
    wait_cycles(300);
    u_router.hold_credits = 0;
    set_traffic(80, 80);
    wait_cycles(500);

    note("damaged IDLE into the partner while the partner's router stalls");
    u_partner_router.hold_credits = 1;
    set_traffic(100, 0);
    wait_dut_idles(100, 3000);
    u_tx_faults.flip_wire($urandom_range(3), $urandom_range(127));
    into_partner++;
    wait_cycles(300);
    u_partner_router.hold_credits = 0;
    set_traffic(80, 80);
    wait_cycles(500);
    drain(4000, "bit flips");

    settle_status();
    reg_read(REG_CRC_ERRORS, data);
    if (int'(data[15:0]) - base_crc != into_dut) begin
      fail($sformatf("CRC_ERRORS counted %0d flits, %0d were damaged", int'(data[15:0]) - base_crc, into_dut));
    end
    if (u_partner.crc_errors - partner_crc_before != into_partner) begin
      fail($sformatf("partner counted %0d bad CRCs, %0d flits were damaged", u_partner.crc_errors - partner_crc_before,
                     into_partner));
    end
    reg_read(REG_REWINDS, data);
    if (data[31:16] != 0 || data[15:0] == 0 || data[15:0] > into_partner) begin
      fail($sformatf("REWINDS reads %0d rewinds and %0d retrains after %0d damaged flits from the DUT", data[15:0],
                     data[31:16], into_partner));
    end
    if (u_partner.retrains != 0) begin
      fail("the partner retrained on single bit errors");
    end
    note($sformatf("%0d flits damaged into the DUT and %0d into the partner, %0d DUT rewinds", into_dut, into_partner,
                   data[15:0]));
    finish_run();
  endtask

  // Stick the lowest wires of every channel in one or both directions, so that every
  // wire above them has that many bad wires below it.
  task automatic break_bottom(int count, bit rx_too);
    for (int channel = 0; channel < 4; channel++) begin
      for (int wire_index = 0; wire_index < count; wire_index++) begin
        u_tx_faults.stick(channel, wire_index, wire_index % 2);
        if (rx_too) begin
          u_rx_faults.stick(channel, wire_index, wire_index % 2);
        end
      end
    end
  endtask

  // Eight bad RX wires per channel, 16 apart, and six bad TX wires at the bottom. Every even RX wire
  // is late. Two bad RX wires are late and carry an echo, which makes them bad, and an
  // undelayed echo wire must stay good.
  task automatic break_second_set();
    int wire_index;
    u_rx_faults.clear_all();
    u_tx_faults.clear_all();
    for (int channel = 0; channel < 4; channel++) begin
      for (int late = 0; late < WIRES; late += 2) begin
        u_rx_faults.delay_wire(channel, late, DESKEW_DEPTH - 1);
      end
      for (int bad = 0; bad < MAX_BAD_WIRES; bad++) begin
        wire_index = (13 + 7 * channel + 16 * bad) % WIRES;
        case (bad)
          1: u_rx_faults.stick(channel, wire_index, 1'b1);
          2, 6: u_rx_faults.invert(channel, wire_index);
          3, 7: begin
            u_rx_faults.delay_wire(channel, wire_index, DESKEW_DEPTH - 1);
            u_rx_faults.add_echo(channel, wire_index);
          end
          default: u_rx_faults.stick(channel, wire_index, 1'b0);
        endcase
      end
      u_rx_faults.add_echo(channel, 21 + 8 * channel);
    end
    break_bottom(6, 0);
  endtask

  // Stick half the wires of every RX channel. Two stick at 1, so that the start step
  // still sees a majority of ones.
  task automatic break_half(int parity);
    u_rx_faults.clear_all();
    for (int channel = 0; channel < 4; channel++) begin
      for (int wire_index = parity; wire_index < WIRES; wire_index += 2) begin
        u_rx_faults.stick(channel, wire_index, wire_index == parity + 2 || wire_index == parity + 66);
      end
    end
  endtask

  // Stick at 1, on every RX channel, the eight lowest wires whose PRBS bit is 0 in more
  // than 255 of the 512 words, so that their error counts must saturate.
  task automatic break_saturating(output logic [135:0] stuck);
    int found;
    stuck = '0;
    found = 0;
    for (int wire_index = 0; wire_index < WIRES && found < MAX_BAD_WIRES; wire_index++) begin
      if (u_rx_faults.stuck_errors(wire_index, 1'b1) > 255) begin
        stuck[wire_index] = 1'b1;
        found++;
      end
    end
    u_rx_faults.clear_all();
    for (int channel = 0; channel < 4; channel++) begin
      for (int wire_index = 0; wire_index < WIRES; wire_index++) begin
        if (stuck[wire_index]) u_rx_faults.stick(channel, wire_index, 1'b1);
      end
    end
  endtask

  // Lowest wires of a set, to keep the number of COUNT_DATA reads small
  function automatic logic [135:0] lowest_wires(logic [135:0] wires, int count);
    logic [135:0] picked;
    picked = '0;
    for (int wire_index = 0; wire_index < WIRES && count > 0; wire_index++) begin
      if (wires[wire_index]) begin
        picked[wire_index] = 1'b1;
        count--;
      end
    end
    return picked;
  endfunction

  // Assert the core reset between edges for 20 cycles.
  task automatic core_reset_pulse();
    @(posedge core_clk);
    #0.2;
    core_rst_n = 1'b0;
    wait_cycles(20);
    @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic wait_channels_failed(int limit, string what);
    logic [31:0] status;
    longint start;
    start = cycle;
    forever begin
      reg_read(REG_STATUS, status);
      if (status[7:4] == 4'hF) break;
      if (cycle - start > limit) begin
        fail($sformatf("%s: STATUS 0x%08h shows channels failed 0x%0h, expected 0xF", what, status, status[7:4]));
      end
      wait_cycles(50);
    end
    if (status[2:0] == LINK_ACTIVE) fail($sformatf("%s: link active with every RX channel failed", what));
    note($sformatf("%s: every RX channel marked failed", what));
  endtask

  task automatic test_sparing();
    logic [135:0] forced [4];
    logic [135:0] first_bad [4];
    logic [31:0] data;
    int count;
    logic [31:0] status;
    logic [135:0] none [4];
    logic [135:0] saturating;
    longint start;
    string half;

    // eight bad wires at most per channel, in both directions
    foreach (forced[channel]) forced[channel] = '0;
    foreach (none[channel]) none[channel] = '0;
    u_rx_faults.stick(0, 0, 1'b0);
    u_rx_faults.stick(0, 1, 1'b0);
    u_rx_faults.stick(0, 17, 1'b0);
    u_rx_faults.stick(0, 64, 1'b0);
    u_rx_faults.stick(0, 90, 1'b1);
    u_rx_faults.stick(0, 127, 1'b1);
    u_rx_faults.invert(0, 133);
    u_rx_faults.invert(0, 135);
    for (int wire_index = 40; wire_index < 48; wire_index++) begin
      u_rx_faults.invert(1, wire_index);
    end
    u_rx_faults.stick(2, 5, 1'b1);
    u_rx_faults.stick(2, 70, 1'b1);
    u_rx_faults.stick(2, 100, 1'b1);
    u_tx_faults.stick(0, 3, 1'b1);
    u_tx_faults.stick(0, 4, 1'b1);
    u_tx_faults.stick(0, 5, 1'b1);
    u_tx_faults.stick(0, 0, 1'b0);
    u_tx_faults.stick(0, 1, 1'b1);
    for (int wire_index = 60; wire_index < 68; wire_index++) begin
      u_tx_faults.stick(1, wire_index, 1'b0);
    end
    u_tx_faults.invert(2, 0);
    u_tx_faults.invert(2, 135);
    u_tx_faults.stick(2, 20, 1'b0);
    u_tx_faults.stick(3, 127, 1'b1);

    start_up(0);
    check_masks(forced, "sparing");

    // PRBS error counts of a stuck, an inverted and a good wire
    read_error_count(0, 0, count);
    if (count < 2) fail($sformatf("COUNT_DATA of stuck RX wire 0.0 is %0d", count));
    read_error_count(1, 44, count);
    if (count != 255) fail($sformatf("COUNT_DATA of inverted RX wire 1.44 is %0d, expected 255", count));
    read_error_count(3, 10, count);
    if (count != 0) fail($sformatf("COUNT_DATA of good RX wire 3.10 is %0d", count));
    for (int channel = 0; channel < 4; channel++) begin
      check_counts(channel, rx_known_bad[channel], "sparing");
    end

    note("traffic over the spared wires");
    set_traffic(90, 90);
    u_router.stall_percent = 20;
    u_partner_router.stall_percent = 20;
    wait_cycles(2500);
    drain(3000, "sparing");
    expect_counters(0, 0, "sparing");

    // The wires of the first training are good now, so their counts must read 0.
    note("retrain with other bad wires");
    for (int channel = 0; channel < 4; channel++) begin
      first_bad[channel] = rx_known_bad[channel];
    end
    break_second_set();
    retrain_and_wait("second training");
    check_masks(forced, "second training");
    for (int channel = 0; channel < 4; channel++) begin
      check_counts(channel, first_bad[channel] | rx_known_bad[channel], "second training");
    end
    set_traffic(90, 90);
    wait_cycles(600);
    drain(3000, "second training");

    note("a ninth bad wire on RX channel 0");
    u_rx_faults.stick(0, 50, 1'b1);
    reg_write(REG_IRQ_STATUS, 32'hF);
    reg_write(REG_IRQ_ENABLE, 32'h1 << IRQ_CHANNEL_FAILED);
    reg_write(REG_CTRL, CTRL_LINK_ENABLE | CTRL_RETRAIN);
    start = cycle;
    forever begin
      reg_read(REG_STATUS, status);
      if (status[4]) break;
      if (cycle - start > 6000) begin
        fail($sformatf("STATUS 0x%08h shows no failed channel 0 with nine bad wires", status));
      end
      wait_cycles(50);
    end
    if (status[7:5] != 3'b000 || status[2:0] == LINK_ACTIVE) begin
      fail($sformatf("STATUS 0x%08h with nine bad wires on channel 0 only", status));
    end
    settle_status();
    expect_reg(REG_IRQ_STATUS, 32'h1 << IRQ_CHANNEL_FAILED, 32'h1 << IRQ_CHANNEL_FAILED, "channel failed interrupt");
    repeat (4) @(posedge fabric_clk);
    if (ahb_irq !== 1'b1) fail("ahb_irq is low with channel failed pending and enabled");
    note("channel 0 marked failed and the interrupt raised");

    // A failed channel keeps the link in training, so a core reset starts each of the
    // next two trainings. STATUS clears with the reset before the new result shows.
    for (int parity = 0; parity < 2; parity++) begin
      half = (parity == 0) ? "even wires stuck" : "odd wires stuck";
      note($sformatf("core reset, then every RX channel with its %s", half));
      break_half(parity);
      core_reset_pulse();
      start = cycle;
      do begin
        wait_cycles(50);
        reg_read(REG_STATUS, status);
        if (cycle - start > 2000) begin
          fail($sformatf("%s: STATUS 0x%08h keeps the failed channels of the last training", half, status));
        end
      end while (status[7:4] != 4'h0);
      wait_channels_failed(6000, half);
      check_mask_data(none, half);
      check_counts(0, rx_known_bad[0], half);

      // check the lane map frames, which have gone out in the meantime
      for (int channel = 0; channel < 4; channel++) begin
        if (sent_mask[3-channel] != rx_known_bad[channel]) begin
          fail($sformatf("%s: lane map frame for RX channel %0d on TX channel %0d is %h, expected %h", half, channel,
                         3 - channel, sent_mask[3-channel], rx_known_bad[channel]));
        end
      end
    end

    // RX channel 1 gets every wire bad, its eight saturating wires through their PRBS errors
    // and the other 128 through MAP_DATA, which the core reset replays. The other channels
    // keep eight bad wires each and must not fail.
    note("core reset, then eight saturating wires on every RX channel and the rest of RX channel 1 forced");
    break_saturating(saturating);
    forced[1] = ~saturating;
    write_forced(1, forced[1]);
    core_reset_pulse();
    start = cycle;
    do begin
      wait_cycles(50);
      reg_read(REG_STATUS, status);
      if (cycle - start > 2000) begin
        fail($sformatf("all wires bad: STATUS 0x%08h keeps the failed channels of the last training", status));
      end
    end while (status[7:4] != 4'h0);
    start = cycle;
    do begin
      wait_cycles(50);
      reg_read(REG_STATUS, status);
      if (cycle - start > 6000) begin
        fail($sformatf("all wires bad: STATUS 0x%08h shows no failed RX channel 1 with all 136 wires bad", status));
      end
    end while (!status[5]);
    settle_status();
    reg_read(REG_STATUS, status);
    if (status[7:4] != 4'h2 || status[2:0] == LINK_ACTIVE) begin
      fail($sformatf("all wires bad: STATUS 0x%08h, expected only RX channel 1 failed and the link not active", status));
    end
    note("all wires bad: only RX channel 1 marked failed");
    check_mask_data(forced, "all wires bad");
    for (int channel = 0; channel < 4; channel++) begin
      check_counts(channel, rx_known_bad[channel], "saturating wires");
    end
    check_counts(1, lowest_wires(forced[1], 4), "forced good wires");
    for (int channel = 0; channel < 4; channel++) begin
      if (sent_mask[3-channel] != (rx_known_bad[channel] | forced[channel])) begin
        fail($sformatf("all wires bad: lane map frame for RX channel %0d on TX channel %0d is %h, expected %h", channel,
                       3 - channel, sent_mask[3-channel], rx_known_bad[channel] | forced[channel]));
      end
    end
    finish_run();
  endtask

  // Level that a DUT TX wire carries in every IDLE flit under the partner's lane map
  function automatic logic idle_level(int channel, int wire_index);
    logic [511:0] idle;
    logic [135:0] wires;
    idle = control_flit(MSG_IDLE, 8'd0, '0, 7'd0, 8'd0);
    wires = lane_shift(idle[128*channel+:128], tx_lane_map[channel]);
    return wires[wire_index];
  endfunction

  task automatic test_stuck_after_training();
    logic [31:0] data;
    logic [135:0] mask;
    logic level;
    int partner_rewinds, partner_ups, rewinds_before, retrains_before;

    break_bottom(1, 1);
    start_up(0);
    set_traffic(90, 90);
    wait_cycles(1000);

    note("RX wire 1.77 sticks at 0 in mid-traffic");
    partner_rewinds = u_partner.rewinds;
    partner_ups = u_partner.link_ups;
    u_rx_faults.stick(1, 77, 1'b0);
    while (u_partner.link_ups == partner_ups) begin
      wait_cycles(50);
      if (u_partner.trainings > 4) fail("link keeps retraining after a wire stuck");
    end
    if (u_partner.rewinds - partner_rewinds != REWIND_LIMIT) begin
      fail($sformatf("partner rewound %0d times before retraining", u_partner.rewinds - partner_rewinds));
    end
    wait_link_up(8000, "after RX wire stuck");
    read_mask(1, mask);
    if (!mask[77] || !u_partner.decoded_mask[1][77]) begin
      fail("stuck RX wire 1.77 is not spared after retraining");
    end
    reg_read(REG_REWINDS, data);
    if (data[31:16] != 1) begin
      fail($sformatf("REWINDS shows %0d retrains after the partner retrained", data[31:16]));
    end
    wait_cycles(1500);

    // Stick the TX wire at its level in IDLE flits, so that only data flits are damaged. A wire
    // that also damages IDLE lets the partner count 32 bad flits in a row while the DUT's window
    // is closed before its first rewind, and the partner then retrains before the fourth.
    level = idle_level(2, 13);
    note($sformatf("TX wire 2.13 sticks at %0d in mid-traffic", level));
    rewinds_before = int'(data[15:0]);
    retrains_before = int'(data[31:16]);
    partner_ups = u_partner.link_ups;
    u_tx_faults.stick(2, 13, level);
    while (u_partner.link_ups == partner_ups) begin
      wait_cycles(50);
      if (u_partner.trainings > 6) fail("link keeps retraining after a wire stuck");
    end
    wait_link_up(8000, "after TX wire stuck");
    settle_status();
    expect_counters(rewinds_before + REWIND_LIMIT, retrains_before + 1, "after TX wire stuck");
    note($sformatf("after TX wire stuck: the DUT rewound %0d times and retrained once", REWIND_LIMIT));
    wait_cycles(1500);
    drain(4000, "stuck_after_training");
    restart_sweep_steps();
    failed_channel_steps();
    all_channels_failed_steps();
    finish_run();
  endtask

  // Delay every RX wire. Then take some wires back to no delay, a run of wires from
  // first or, with a spacing, wires spread over the channel.
  task automatic delay_all_but(int channel, int first, int spacing, int count);
    for (int wire_index = 0; wire_index < WIRES; wire_index++) begin
      u_rx_faults.delay_wire(channel, wire_index, DESKEW_DEPTH - 1);
    end
    for (int undelayed = 0; undelayed < count; undelayed++) begin
      u_rx_faults.delay_wire(channel, (first + spacing * undelayed) % WIRES, 0);
    end
  endtask

  task automatic test_deskew();
    logic [135:0] forced [4];
    foreach (forced[channel]) forced[channel] = '0;

    // Eight neighbouring wires of RX channels 0 and 2 (seven of channels 1 and 3, beside a
    // stuck wire) arrive a cycle before the rest, so the search must pass over their edges.
    for (int channel = 0; channel < 4; channel++) begin
      delay_all_but(channel, 8 + 16 * channel, 1, (channel % 2 == 0) ? 8 : 7);
      for (int wire_index = channel; wire_index < WIRES; wire_index += 5) begin
        u_tx_faults.delay_wire(channel, (wire_index + 2) % WIRES, DESKEW_DEPTH - 1);
      end
    end
    break_bottom(7, 0);
    u_rx_faults.stick(1, 9, 1'b0);
    u_rx_faults.stick(3, 130, 1'b1);

    start_up(0);
    check_masks(forced, "deskew");
    for (int channel = 0; channel < 4; channel++) begin
      check_counts(channel, rx_known_bad[channel], "deskew");
    end
    note("traffic over deskewed wires");
    set_traffic(90, 90);
    wait_cycles(2500);
    drain(3000, "deskew");
    expect_counters(0, 0, "deskew");

    // Exactly 9 wires of each RX channel give the first edges, so the search must take them.
    // Wire 83 stays late and takes an echo. Its marker edge then falls in the last lock step,
    // after the echo, and only the echo may set its offset, which makes the wire bad.
    note("retrain with only 9 RX wires undelayed, a late echo wire and an eighth bad TX wire");
    for (int channel = 0; channel < 4; channel++) begin
      delay_all_but(channel, 5 + channel, 16, 9);
      u_rx_faults.add_echo(channel, 83);
    end
    break_bottom(8, 0);
    retrain_and_wait("nine undelayed wires");
    check_masks(forced, "nine undelayed wires");
    set_traffic(90, 90);
    wait_cycles(500);
    drain(3000, "nine undelayed wires");
    finish_run();
  endtask

  task automatic check_wake_log(string what);
    logic [31:0] data;
    settle_status();
    reg_read(REG_WAKE_LOG, data);
    if (!data[31] || data[2:0] != 3'd0 || data[5:3] != 3'd1 || data[8:6] != 3'd2 || data[11:9] != 3'd3
        || data[14:12] != 3'd4 || data[17:15] != 3'd5) begin
      fail($sformatf("%s: WAKE_LOG reads 0x%08h, expected regions on in cycles 0 to 5 in wake order", what, data));
    end
  endtask

  // Let one side reach its idle count first, since the other waits far longer.
  task automatic sleep_from(bit dut_first);
    if (dut_first) begin
      reg_write(REG_IDLE_CYCLES, 24);
      u_partner.idle_cycles = 4000;
    end else begin
      reg_write(REG_IDLE_CYCLES, 4000);
      u_partner.idle_cycles = 20;
    end
  endtask

  task automatic traffic_then_sleep(bit dut_first, string what);
    int requests;
    sleep_from(dut_first);
    set_traffic(90, 90);
    wait_cycles(300);
    drain(2000, what);
    requests = u_partner.sleep_requests_seen;
    wait_asleep(3000, what);
    if (dut_first && u_partner.sleep_requests_seen == requests) begin
      fail($sformatf("%s: the DUT did not send SLEEP_REQ", what));
    end
    if (!u_wake.all_stopped()) begin
      fail($sformatf("%s: tx_fwd_clk still runs while asleep", what));
    end
  endtask

  // Keep both sides awake once they wake, so that the checks that follow see the link up.
  task automatic hold_awake();
    reg_write(REG_IDLE_CYCLES, 4000);
    u_partner.idle_cycles = 4000;
  endtask

  // Both sides have started to wake when the DUT's forwarded clocks run again and the partner
  // has left its sleep.
  task automatic wait_both_waking(int restarts, int wakes, string what);
    longint start;
    start = cycle;
    while (u_wake.restart_total() < restarts + 4 || u_partner.wakes == wakes) begin
      if (cycle - start > 2000) begin
        fail($sformatf("%s: no wake (%0d forwarded clocks restarted, partner wakes %0d)", what,
                       u_wake.restart_total() - restarts, u_partner.wakes - wakes));
      end
      @(posedge core_clk);
    end
  endtask

  task automatic test_sleep_wake();
    logic [31:0] data;
    int restarts, trainings, retrains, skip, wakes, received;
    int acks, ups, damaged, count, requests;
    longint cause, start;
    string what;

    start_up(1);
    reg_read(REG_REWINDS, data);
    retrains = int'(data[31:16]);
    trainings = u_partner.trainings;

    note("sleep from the DUT, then back-to-back flits at flit_in while asleep");
    traffic_then_sleep(1, "DUT sleep");
    restarts = u_wake.restart_total();
    u_router.send_burst(100);
    do begin
      @(posedge core_clk);
    end while (!flit_in_valid);
    cause = cycle;
    wait_cycles(12);
    u_wake.check_wake(restarts, cause);
    wait_link_up(3000, "wake on flit_in");
    check_wake_log("wake on flit_in");
    drain(2000, "wake on flit_in");

    // The DUT spends all its flit_out credits, sleeps, and gets them back while asleep.
    note("flit_out credits returned while the DUT sleeps");
    received = u_router.received;
    u_router.hold_credits = 1;
    u_partner_router.send_burst(u_router.owned_credits);
    while (u_router.received < received + u_router.owned_credits) begin
      wait_cycles(10);
    end
    // Launch one more forwarded-clock edge on every channel before it gates, so that the
    // receive toggles stop on the other level than in the sleeps before.
    u_partner.gate_late = '{1, 1, 1, 1};
    sleep_from(1);
    wait_asleep(3000, "credits held");
    u_router.hold_credits = 0;
    wait_cycles(100);
    expect_reg(REG_STATUS, 32'hF, 32'h8 | LINK_ASLEEP, "STATUS while credits come back");
    hold_awake();
    u_partner_router.send_burst(u_router.owned_credits);
    wait_link_up(3000, "credits held");
    drain(2000, "credits held");

    note("sleep from the partner, then a wake started by the partner");
    traffic_then_sleep(0, "partner sleep");
    hold_awake();
    restarts = u_wake.restart_total();
    u_partner_router.send_burst(40);
    wait_link_up(3000, "wake by the partner");
    u_wake.check_wake(restarts, -1);
    check_wake_log("wake by the partner");
    drain(2000, "wake by the partner");

    note("repeated sleep and wake, with traffic right after each wake");
    for (int round = 0; round < 4; round++) begin
      traffic_then_sleep(round % 2 == 0, $sformatf("sleep %0d", round));
      hold_awake();
      restarts = u_wake.restart_total();
      wakes = u_partner.wakes;
      case (round)
        0: reg_write(REG_CTRL, CTRL_LINK_ENABLE | CTRL_SLEEP_ENABLE | CTRL_WAKE);
        1: u_partner.wake_request = 1;
        2: u_router.send_burst(1);
        default: u_partner_router.send_burst(1);
      endcase
      wait_both_waking(restarts, wakes, $sformatf("wake %0d", round));
      u_router.send_burst(60);
      u_partner_router.send_burst(60);
      wait_link_up(3000, $sformatf("wake %0d", round));
      u_wake.check_wake(restarts, -1);
      check_wake_log($sformatf("wake %0d", round));
      drain(2000, $sformatf("wake %0d", round));
    end

    // A wake cause that reaches the DUT once it has armed is held until the DUT has gated,
    // and the DUT then wakes at once. The partner, asleep by then, wakes on the DUT's
    // forwarded clocks.
    for (int late = 0; late < 2; late++) begin
      what = (late == 0) ? "flit at flit_in after the DUT armed" : "CTRL.wake after the DUT armed";
      note(what);
      wakes = u_partner.wakes;
      sleep_from(1);
      set_traffic(90, 90);
      wait_cycles(300);
      drain(2000, what);
      received = u_partner_router.received;
      wait_dut_sends(MSG_SLEEP_DONE, 2000, what);
      if (late == 0) begin
        u_router.send_burst(1);
      end else begin
        reg_write(REG_CTRL, CTRL_LINK_ENABLE | CTRL_SLEEP_ENABLE | CTRL_WAKE);
      end
      hold_awake();
      start = cycle;
      while (u_partner.wakes == wakes) begin
        if (cycle - start > 1000) begin
          fail($sformatf("%s: the DUT did not wake after it gated (partner sleep state %0d)", what,
                         u_partner.sleep_state));
        end
        wait_cycles(10);
      end
      wait_link_up(3000, what);
      check_wake_log(what);
      drain(2000, what);
      if (late == 0 && u_partner_router.received != received + 1) begin
        fail($sformatf("%s: the partner's router received %0d flits, expected the held one",
                       what, u_partner_router.received - received));
      end
    end

    // The partner wakes by itself right after it has gated, so its clock may never be
    // seen to stop by the DUT.
    note("partner restarts soon after it slept");
    for (int delay = 0; delay < 2; delay++) begin
      restarts = u_wake.restart_total();
      wakes = u_partner.wakes;
      u_partner.wake_after_sleep = delay * 30;
      sleep_from(1);
      set_traffic(90, 90);
      wait_cycles(300);
      drain(2000, $sformatf("early restart %0d", delay));
      wait_both_waking(restarts, wakes, $sformatf("early restart %0d", delay));
      hold_awake();
      set_traffic(60, 60);
      wait_link_up(3000, $sformatf("early restart %0d", delay));
      drain(2000, $sformatf("early restart %0d", delay));
    end

    reg_read(REG_REWINDS, data);
    if (int'(data[31:16]) != retrains || u_partner.trainings != trainings) begin
      fail("sleep and wake made the link retrain");
    end
    expect_no_fifo_error("sleep and wake");

    // The partner asks for sleep, the DUT agrees, then a flit reaches the partner's router
    // before the agreement arrives, carrying a SLEEP_DONE look-alike payload. The DUT must
    // not take it for SLEEP_DONE. The partner does not ask again, so the DUT's limit of
    // 1024 cycles without progress retrains the link.
    note("sleep request given up after the DUT agreed");
    skip = (19 - u_partner_router.next_index % 16) % 16;
    if (skip > 0) begin
      u_partner_router.send_burst(skip);
      drain(2000, "look-alike set-up");
    end
    sleep_from(0);
    while (!(u_latency.tx_flit_good && !is_data(u_latency.tx_flit) && control_code(u_latency.tx_flit) == MSG_SLEEP_ACK)) begin
      @(posedge core_clk);
    end
    received = u_router.received;
    u_partner_router.send_burst(1);
    u_partner.idle_cycles = 4000;
    expect_answer_held(cycle, 200, 1, received, "look-alike after the DUT agreed");
    wait_link_up(12000, "after the given-up request");
    set_traffic(60, 60);
    wait_cycles(400);
    drain(3000, "after the given-up request");
    if (u_latency.sleep_done_flits < 9) begin
      fail($sformatf("the DUT sent SLEEP_DONE in only %0d of 9 idle entries", u_latency.sleep_done_flits));
    end

    // The partner's idle count expires as the DUT's SLEEP_REQ arrives. Each side must answer
    // the other's request and go on as a requester.
    note("both sides ask for sleep at once");
    read_retrains(retrains);
    trainings = u_partner.trainings;
    acks = u_latency.sleep_ack_flits;
    u_partner.request_on_request = 1;
    sleep_from(1);
    wait_asleep(3000, "both asked");
    if (u_partner.request_on_request) fail("both asked: the partner saw no SLEEP_REQ from the DUT");
    if (u_latency.sleep_ack_flits == acks) fail("both asked: the DUT did not answer the partner's SLEEP_REQ");
    hold_awake();
    reg_write(REG_CTRL, CTRL_LINK_ENABLE | CTRL_SLEEP_ENABLE | CTRL_WAKE);
    wait_link_up(3000, "wake after both asked");
    drain(2000, "wake after both asked");
    expect_retrains(retrains, "both asked");
    if (u_partner.trainings != trainings) fail("both asked: the partner retrained");

    // A requester keeps asking while the partner ignores it. A flit from its router ends the
    // request, and a bad CRC during the next one retrains the link.
    note("bad CRC while the DUT asks a partner with sleep disabled");
    read_retrains(retrains);
    ups = u_partner.link_ups;
    u_partner.sleep_enable = 0;
    sleep_from(1);
    wait_dut_sends(MSG_SLEEP_REQ, 2000, "unanswered request");
    wait_cycles(SLEEP_TIMEOUT + 200);
    expect_reg(REG_STATUS, 32'h7, LINK_SLEEP_ENTRY, "STATUS while the DUT asks");
    wait_dut_sends(MSG_SLEEP_REQ, 20, "unanswered request after 1224 cycles");
    if (u_partner.link_ups != ups) fail("unanswered request: the link went down");
    reg_write(REG_IDLE_CYCLES, 4000);
    u_router.send_burst(1);
    wait_cycles(100);
    expect_reg(REG_STATUS, 32'h7, LINK_ACTIVE, "STATUS after a router flit during the DUT's request");
    requests = u_partner.sleep_requests_seen;
    wait_cycles(100);
    if (u_partner.sleep_requests_seen != requests) begin
      fail("the DUT kept asking for sleep after a flit from its router");
    end
    drain(1000, "router flit during the DUT's request");
    reg_write(REG_IDLE_CYCLES, 24);
    wait_dut_sends(MSG_SLEEP_REQ, 2000, "second unanswered request");
    damaged = u_partner.damaged_flits;
    u_partner.damage_channel = 2;
    u_partner.damage_wire = 40;
    while (u_partner.damaged_flits == damaged) wait_cycles(1);
    hold_awake();
    wait_retrain(ups, "bad CRC while asking");
    u_partner.sleep_enable = 1;
    expect_retrains(retrains + 1, "bad CRC while asking");

    // The partner asks, takes no notice of the DUT's SLEEP_ACK and stops there. The DUT must
    // give up after 1024 cycles without progress.
    note("the partner stops after the DUT's SLEEP_ACK");
    read_retrains(retrains);
    ups = u_partner.link_ups;
    u_partner.ignore_sleep_ack = 1;
    sleep_from(0);
    count_dut_run(MSG_SLEEP_ACK, 3000, "SLEEP_ACK without progress", count);
    if (count < SLEEP_TIMEOUT - 16 || count > SLEEP_TIMEOUT + 16) begin
      fail($sformatf("the DUT gave up an idle entry without progress after %0d SLEEP_ACK flits, expected %0d", count,
                     SLEEP_TIMEOUT));
    end
    hold_awake();
    wait_retrain(ups, "idle entry without progress");
    u_partner.ignore_sleep_ack = 0;
    expect_retrains(retrains + 1, "idle entry without progress");

    // The fourth SLEEP_ACK reaches the DUT while it waits for its arm to cross.
    note("bad CRC while the DUT arms");
    read_retrains(retrains);
    ups = u_partner.link_ups;
    u_partner.damage_code = MSG_SLEEP_ACK;
    u_partner.damage_skip = 3;
    u_partner.damage_wire = 60;
    u_partner.damage_channel = 1;
    damaged = u_partner.damaged_flits;
    sleep_from(1);
    start = cycle;
    while (u_partner.damaged_flits == damaged) begin
      if (cycle - start > 3000) fail("bad CRC while arming: the partner sent fewer than four SLEEP_ACK flits");
      wait_cycles(1);
    end
    hold_awake();
    wait_retrain(ups, "bad CRC while arming");
    expect_retrains(retrains + 1, "bad CRC while arming");
    set_traffic(60, 60);
    wait_cycles(400);
    drain(3000, "sleep_wake");

    // wakes, given-up requests and a retrain from sleep
    reg_write(REG_CTRL, CTRL_LINK_ENABLE | CTRL_SLEEP_ENABLE);
    u_partner.sleep_enable = 1;
    wake_order_steps();
    wake_aligned_flag_steps();
    sleep_given_up_steps();
    sleep_collision_steps();
    sleep_retrain_steps();
    align_wait_retrain_steps();
    finish_run();
  endtask

  task automatic test_wander();
    logic [31:0] data;
    break_bottom(3, 1);
    start_up(0);

    note("sparse flits into the DUT and full traffic out while rx_fwd_clk wanders");
    u_router.credit_delay_max = 2;
    u_latency.probe_rx = 1;
    set_traffic(100, 0);
    for (int flit = 0; flit < 300; flit++) begin
      u_partner_router.send_burst(1);
      wait_cycles(20);
    end
    u_latency.probe_rx = 0;
    if (u_latency.rx_measured < 250) begin
      fail($sformatf("only %0d RX latencies measured under wander", u_latency.rx_measured));
    end
    note("full traffic both ways under wander");
    set_traffic(100, 100);
    wait_cycles(2000);
    drain(3000, "wander");
    expect_counters(0, 0, "wander");
    expect_no_fifo_error("wander");
    if (u_partner.retrains != 0) fail("partner retrained under wander");
    retrains_from_sleep_steps();
    finish_run();
  endtask

  // A phase step of eight cycles is beyond the range of a FIFO. Skipped edges empty the
  // FIFO of RX channel 2, extra edges fill the one of RX channel 1, and after a sleep and
  // wake skipped edges empty the FIFO of RX channel 3. Every step runs before the
  // interrupts are judged, so that each flag is raised whatever the first one shows.
  task automatic test_fifo_range();
    logic [31:0] data;
    int channel, retrains, ups;
    longint start;
    string what, missing;

    break_bottom(1, 1);
    start_up(0);
    reg_write(REG_IRQ_ENABLE, 32'h1 << IRQ_FIFO_ERROR);
    missing = "";
    for (int step = 0; step < 3; step++) begin
      case (step)
        0: channel = 2;
        1: channel = 1;
        default: channel = 3;
      endcase
      case (step)
        0: what = "eight skipped edges on RX channel 2";
        1: what = "eight extra edges on RX channel 1";
        default: what = "eight skipped edges on RX channel 3 after a sleep";
      endcase
      note(what);

      // Each FIFO's read side stops at SLEEP_DONE while armed, so a sleep and wake must
      // leave no FIFO flag behind that would hide the next error.
      if (step == 2) begin
        reg_write(REG_CTRL, CTRL_LINK_ENABLE | CTRL_SLEEP_ENABLE);
        u_partner.sleep_enable = 1;
        traffic_then_sleep(1, what);
        hold_awake();
        reg_write(REG_CTRL, CTRL_LINK_ENABLE | CTRL_SLEEP_ENABLE | CTRL_WAKE);
        wait_link_up(3000, what);
        reg_write(REG_CTRL, CTRL_LINK_ENABLE);
        u_partner.sleep_enable = 0;
      end
      read_retrains(retrains);
      reg_write(REG_IRQ_STATUS, 32'hF);
      ups = u_partner.link_ups;
      set_traffic(80, 80);
      wait_cycles(300);
      if (step == 1) begin
        u_partner.extra_edges[3-channel] = 8;
      end else begin
        u_partner.skip_edges[3-channel] = 8;
      end
      start = cycle;
      while (u_partner.link_ups == ups) begin
        if (cycle - start > 12000) fail($sformatf("%s: the partner saw no new link-up", what));
        wait_cycles(50);
      end
      wait_link_up(12000, what);
      expect_retrains(retrains + 1, what);
      expect_reg(REG_STATUS, 32'hF00, 32'h0, $sformatf("%s: STATUS FIFO errors after the new training", what));
      reg_read(REG_IRQ_STATUS, data);
      repeat (4) @(posedge fabric_clk);
      if (!data[IRQ_FIFO_ERROR] || ahb_irq !== 1'b1) begin
        note($sformatf("%s: IRQ_STATUS 0x%08h and ahb_irq %b, expected the FIFO error interrupt", what, data,
                       ahb_irq));
        missing = {missing, (missing == "") ? "" : " and ", what};
      end
    end
    drain(3000, "fifo_range");
    if (missing != "") fail($sformatf("no FIFO error interrupt after %s", missing));
    clock_stall_steps();
    finish_run();
  endtask

  // Keep a router stalled into the ALIGN phase after a reset, so that the side that renumbers
  // still holds flits of the old numbering. The DUT must not go active meanwhile.
  task automatic stall_into_align(int hold, string what);
    logic [31:0] status;
    longint start;
    start = cycle;
    while (u_partner.link != LINK_ALIGNING) begin
      if (cycle - start > 12000) fail($sformatf("%s: the partner reached no ALIGN phase", what));
      wait_cycles(10);
    end
    wait_cycles(hold);
    reg_read(REG_STATUS, status);
    if (status[2:0] == LINK_ACTIVE) fail($sformatf("%s: the DUT is active while old flits are held", what));
    note($sformatf("%s: the DUT not active %0d cycles into the ALIGN phase, with old flits held", what, hold));
  endtask

  task automatic wait_align_timeout(int timeouts, string what);
    longint start;
    start = cycle;
    while (u_partner.align_timeouts == timeouts) begin
      if (cycle - start > 14000) fail($sformatf("%s: the partner's ALIGN phase did not time out", what));
      wait_cycles(20);
    end
    note($sformatf("%s: the partner's ALIGN phase timed out after %0d cycles", what, cycle - start));
  endtask

  task automatic test_core_reset();
    logic [31:0] data;
    logic [135:0] mask;
    int waits, transfers, timeouts, renumberings, passed;

    passed = reset_wires_passed();
    start_up(0);
    expect_reset_wires(passed, "power-up reset");
    reg_write(REG_MAP_INDEX, (3 << 2) | 0);
    reg_write(REG_MAP_DATA, 32'h1 << 4);
    set_traffic(80, 80);
    wait_cycles(1500);

    note("partner router stalls, so the partner holds the DUT's flits");
    u_partner_router.hold_credits = 1;
    wait_cycles(300);

    // The first flit and credit after the reset go in the first cycles allowed. Of two
    // settings writes made during the reset, the second must wait, since the core side
    // cannot take the first before the reset ends.
    note("core reset alone in mid-traffic");
    @(posedge core_clk);
    #0.2;
    core_rst_n = 1'b0;
    u_router.send_burst(1);
    reg_read(REG_ID, data);
    if (data != ID_VALUE) fail($sformatf("ID read during the core reset returned 0x%08h", data));
    waits = u_ahb.wait_states;
    transfers = u_ahb.transfers;
    fork
      begin
        reg_write(REG_IDLE_CYCLES, 40);
        reg_write(REG_IDLE_CYCLES, 40);
      end
    join_none
    wait_cycles(30);
    if (u_ahb.transfers - transfers >= 2) fail("two settings writes completed while the core domain was in reset");
    @(negedge core_clk);
    core_rst_n = 1'b1;
    wait_cycles(8);
    if (u_router.first_credit_cycle != 3 || u_router.first_flit_cycle != 5) begin
      fail($sformatf("after the core reset the first flit_out credit went in cycle %0d and the first flit in cycle %0d",
                     u_router.first_credit_cycle, u_router.first_flit_cycle));
    end
    while (u_ahb.transfers < transfers + 2) begin
      wait_cycles(4);
    end
    if (u_ahb.wait_states == waits) fail("the settings writes during the core reset saw no wait state");

    // The partner renumbers on the DUT's fresh flag with the old flits still buffered, and
    // the fresh DUT must wait for the partner's renumbered flag.
    stall_into_align(400, "after core reset");
    if (u_partner.link != LINK_ALIGNING || !u_partner.renumbered || u_partner.rx_buffer.size() == 0) begin
      fail("after core reset: the partner had not renumbered with old flits buffered");
    end
    u_partner_router.hold_credits = 0;
    wait_link_up(12000, "after core reset");
    if (!u_partner.partner_fresh_seen || u_partner.partner_fields[22:16] != 7'd0) begin
      fail($sformatf("the DUT's ALIGN fields after its reset are 0x%08h, expected fresh and O = 0", u_partner.partner_fields));
    end

    // registers kept, settings replayed into the core domain
    expect_reg(REG_CTRL, 32'hF, CTRL_LINK_ENABLE, "CTRL after core reset");
    expect_reg(REG_IDLE_CYCLES, 32'hFFFF, 40, "IDLE_CYCLES after core reset");
    expect_reg(REG_MAP_DATA, 32'hFFFFFFFF, 32'h1 << 4, "MAP_DATA after core reset");
    read_mask(0, mask);
    if (!mask[100] || !u_partner.decoded_mask[0][100]) begin
      fail("forced wire 0.100 is not in the lane map after the core reset");
    end

    wait_cycles(1500);
    drain(4000, "core_reset");
    data = u_partner.sleep_requests_seen;
    wait_cycles(400);
    if (u_partner.sleep_requests_seen != int'(data)) fail("the DUT asked for sleep with sleep_enable clear");
    expect_reg(REG_STATUS, 32'h7, LINK_ACTIVE, "STATUS when idle with sleep disabled");

    // The partner takes every ALIGN flit of the DUT's first phase as damaged, so it times
    // out. The DUT must stay fresh through the next training, and the partner renumbers then.
    note("core reset in mid-traffic, the partner missing the DUT's ALIGN fields");
    set_traffic(80, 80);
    wait_cycles(500);
    timeouts = u_partner.align_timeouts;
    renumberings = u_partner.renumberings;
    u_partner.damage_align_in = 1;
    core_reset_pulse();
    wait_align_timeout(timeouts, "second core reset");
    wait_link_up(12000, "after the partner's ALIGN time-out");
    if (!u_partner.partner_fresh_seen || u_partner.renumberings == renumberings) begin
      fail($sformatf("after the ALIGN time-out the DUT's fields were 0x%08h and the partner renumbered %0d times",
                     u_partner.partner_fields, u_partner.renumberings - renumberings));
    end
    wait_cycles(1000);
    drain(4000, "core_reset");
    settings_across_core_resets();
    reset_wires_steps();
    align_wait_reset_steps();
    finish_run();
  endtask

  // Reset values, read-only registers and unmapped addresses.
  task automatic check_register_map();
    logic [31:0] data;
    expect_reg(REG_IRQ_STATUS, 32'hE, 32'h8, "IRQ_STATUS after the first link-up");
    expect_reg(REG_IRQ_ENABLE, 32'hFFFFFFFF, 0, "IRQ_ENABLE after reset");
    expect_reg(REG_MAP_INDEX, 32'hFFFFFFFF, 0, "MAP_INDEX after reset");
    expect_reg(REG_MAP_DATA, 32'hFFFFFFFF, 0, "MAP_DATA after reset");
    expect_reg(REG_COUNT_INDEX, 32'hFFFFFFFF, 0, "COUNT_INDEX after reset");
    expect_reg(REG_WAKE_LOG, 32'hFFFFFFFF, 0, "WAKE_LOG before any wake");
    reg_write(REG_ID, 32'h0);
    reg_write(REG_STATUS, 32'hFFFFFFFF);
    expect_reg(REG_ID, 32'hFFFFFFFF, ID_VALUE, "ID after a write");
    expect_reg(REG_STATUS, 32'hFFFFFFFF, LINK_ACTIVE, "STATUS after a write");
    foreach (unmapped_addresses[index]) begin
      reg_write(unmapped_addresses[index], 32'hFFFFFFFF);
      expect_reg(unmapped_addresses[index], 32'hFFFFFFFF, 0, "unmapped address");
    end
    reg_write(REG_COUNT_INDEX, 32'h0000_8703);
    expect_reg(REG_COUNT_INDEX, 32'h0000_FF03, 32'h0000_8703, "COUNT_INDEX");
    reg_write(REG_COUNT_INDEX, 32'h0000_C801);
    settle_status();
    expect_reg(REG_COUNT_DATA, 32'hFFFFFFFF, 0, "COUNT_DATA of wire 200, past the last wire");
    reg_write(REG_COUNT_INDEX, 32'h0);

    // Give every MAP_DATA word of channel 3 its own value, read them back, then clear them
    // before any training can use them.
    for (int word = 0; word < 5; word++) begin
      reg_write(REG_MAP_INDEX, (word << 2) | 3);
      reg_write(REG_MAP_DATA, 32'h1 << (word + 1));
    end

    // Words 5 to 7 hold no wire.
    for (int word = 5; word < 8; word++) begin
      reg_write(REG_MAP_INDEX, (word << 2) | 3);
      reg_write(REG_MAP_DATA, 32'hFFFFFFFF);
      expect_reg(REG_MAP_DATA, 32'hFFFFFFFF, 0, $sformatf("MAP_DATA word %0d of channel 3", word));
      settle_status();
      expect_reg(REG_MASK_DATA, 32'hFFFFFFFF, 0, $sformatf("MASK_DATA word %0d of channel 3", word));
    end
    for (int word = 0; word < 5; word++) begin
      reg_write(REG_MAP_INDEX, (word << 2) | 3);
      expect_reg(REG_MAP_DATA, 32'hFFFFFFFF, 32'h1 << (word + 1), $sformatf("MAP_DATA word %0d of channel 3", word));
      reg_write(REG_MAP_INDEX, word << 2);
      expect_reg(REG_MAP_DATA, 32'hFFFFFFFF, 0, $sformatf("MAP_DATA word %0d of channel 0", word));
    end
    for (int word = 0; word < 5; word++) begin
      reg_write(REG_MAP_INDEX, (word << 2) | 3);
      reg_write(REG_MAP_DATA, 0);
    end
    reg_write(REG_MAP_INDEX, 0);
  endtask

  task automatic test_ahb_reset();
    logic [31:0] data;
    logic [135:0] mask;
    int ups, requests;

    start_up(0);
    check_register_map();
    reg_write(REG_IDLE_CYCLES, 24);
    set_traffic(80, 80);
    wait_cycles(800);

    note("AHB reset alone with the link running, a write in the first cycle after it");
    ups = u_partner.link_ups;
    u_ahb.reset_assert();
    u_ahb.write_in_reset(REG_IDLE_CYCLES, 32'h99);
    u_ahb.reset_release_with_write(2, REG_IRQ_ENABLE, 32'h9);
    expect_reg(REG_IRQ_ENABLE, 32'hF, 32'h9, "write in the first cycle after the AHB reset");
    expect_reg(REG_IDLE_CYCLES, 32'hFFFF, 32'h40, "write during the AHB reset");
    expect_reg(REG_CTRL, 32'hF, 32'h3, "CTRL after the AHB reset");
    wait_cycles(500);
    expect_reg(REG_STATUS, 32'h7, LINK_ACTIVE, "STATUS after the AHB reset");
    drain(3000, "AHB reset");
    requests = u_partner.sleep_requests_seen;
    wait_cycles(400);
    if (u_partner.sleep_requests_seen != requests) begin
      fail("the DUT asked for sleep after the AHB reset: the core domain lost its settings");
    end
    if (u_partner.link_ups != ups) fail("the link went down with the AHB reset");

    note("AHB reset while a MAP_DATA write crosses to the core domain");
    reg_write(REG_MAP_INDEX, (2 << 2) | 1);
    u_ahb.write_then_reset(REG_MAP_DATA, 32'h1 << 10);
    u_ahb.reset_release(4);
    reg_write(REG_IRQ_STATUS, 32'hF);
    reg_write(REG_IRQ_ENABLE, (32'h1 << IRQ_LINK_DOWN) | (32'h1 << IRQ_LINK_UP));
    reg_write(REG_CTRL, CTRL_LINK_ENABLE | CTRL_RETRAIN);
    while (u_partner.link_ups == ups) begin
      wait_cycles(50);
    end
    wait_link_up(12000, "retrain after the MAP_DATA write");
    read_mask(1, mask);
    if (!mask[74] || !u_partner.decoded_mask[1][74]) begin
      fail("forced wire 1.74, written just before the AHB reset, is not in the lane map");
    end
    expect_reg(REG_IRQ_STATUS, 32'h9, 32'h9, "link down and link up interrupts");
    if (ahb_irq !== 1'b1) fail("ahb_irq is low with link interrupts pending");
    reg_write(REG_IRQ_STATUS, 32'h9);
    repeat (4) @(posedge fabric_clk);
    if (ahb_irq !== 1'b0) fail("ahb_irq stays high after IRQ_STATUS was cleared");

    // Flits presented while the link is off wait in the queue and go after the link-up.
    note("link disabled over CTRL, then enabled with a retrain written during the training");
    set_traffic(50, 50);
    reg_write(REG_CTRL, 32'h0);
    wait_status_state(LINK_DOWN, 2000, "CTRL.link_enable cleared");
    wait_cycles(300);
    expect_reg(REG_STATUS, 32'h7, LINK_DOWN, "STATUS 300 cycles after CTRL.link_enable was cleared");
    expect_reg(REG_IRQ_STATUS, 32'h1 << IRQ_LINK_DOWN, 32'h1 << IRQ_LINK_DOWN,
               "link down interrupt after the link was disabled");
    reg_write(REG_CTRL, CTRL_LINK_ENABLE);
    wait_status_state(LINK_TRAIN, 2000, "CTRL.link_enable set again");
    wait_cycles(300);
    reg_write(REG_CTRL, CTRL_LINK_ENABLE | CTRL_RETRAIN);
    wait_link_up(12000, "link enabled again");
    expect_reg(REG_IRQ_STATUS, 32'h1 << IRQ_LINK_UP, 32'h1 << IRQ_LINK_UP,
               "link up interrupt after the link was enabled");

    set_traffic(80, 80);
    wait_cycles(600);
    drain(3000, "ahb_reset");
    status_across_ahb_resets();
    finish_run();
  endtask

  task automatic test_backpressure();
    logic [31:0] data;
    int ups;

    break_bottom(2, 1);
    start_up(0);
    ups = u_partner.link_ups;
    set_traffic(100, 100);
    wait_cycles(500);

    note("DUT router withholds flit_out credits for 4000 cycles");
    u_router.hold_credits = 1;
    for (int step = 0; step < 8; step++) begin
      wait_cycles(500);
      expect_reg(REG_STATUS, 32'h7, LINK_ACTIVE, "STATUS under back-pressure");
    end
    u_router.hold_credits = 0;
    wait_cycles(800);

    note("partner router withholds flit_out credits for 4000 cycles");
    u_partner_router.hold_credits = 1;
    for (int step = 0; step < 8; step++) begin
      wait_cycles(500);
      expect_reg(REG_STATUS, 32'h7, LINK_ACTIVE, "STATUS under back-pressure");
    end
    u_partner_router.hold_credits = 0;
    wait_cycles(800);
    drain(3000, "backpressure");

    expect_counters(0, 0, "backpressure");
    if (u_partner.rewinds != 0 || u_partner.link_ups != ups) begin
      fail($sformatf("partner saw %0d rewinds and %0d link-ups under back-pressure", u_partner.rewinds,
                     u_partner.link_ups - ups));
    end
    finish_run();
  endtask

  task automatic test_partner_reset();
    int aligns, retrains, timeouts, old_before;
    break_bottom(4, 1);

    // Without the partner's aligned flag the DUT must end its first ALIGN phase after 4096
    // cycles and train again.
    note("the partner's ALIGN flits carry no aligned flag in the first training");
    u_partner.withhold_aligned = 1;
    release_resets(0);
    count_dut_run(MSG_ALIGN, 12000, "ALIGN phase without the partner's aligned flag", aligns);
    u_partner.withhold_aligned = 0;
    if (aligns < ALIGN_TIMEOUT - 6 || aligns > ALIGN_TIMEOUT + 6) begin
      fail($sformatf("the DUT ended an ALIGN phase without the partner's aligned flag after %0d flits, expected %0d",
                     aligns, ALIGN_TIMEOUT));
    end
    wait_link_up(12000, "start-up after the ALIGN time-out");
    read_retrains(retrains);
    set_traffic(80, 80);
    wait_cycles(1500);

    // Stall the partner's router so that the DUT's window fills past sequence number 127.
    // The partner's ALIGN flits after its reset carry D = 127, which the DUT must not take
    // as a delivery report.
    while (u_outbound.next_expected % 128 < 70 || u_outbound.next_expected % 128 > 100) begin
      wait_cycles(1);
    end
    u_partner_router.hold_credits = 1;
    set_traffic(80, 0);
    wait_cycles(300);

    // The DUT's router stalls as well, and a burst from the partner is still arriving when
    // the partner resets, so the DUT holds flits of the old numbering.
    u_router.hold_credits = 1;
    wait_cycles(20);
    u_partner_router.send_burst(56);
    wait_cycles(50);

    note("partner core reset alone in mid-traffic");
    @(posedge partner_clk);
    #0.2;
    partner_rst_n = 1'b0;
    u_partner_router.send_burst(1);
    repeat (30) @(posedge partner_clk);
    partner_rst_n <= 1'b1;
    u_partner_router.hold_credits = 0;
    set_traffic(80, 80);
    repeat (8) @(posedge partner_clk);
    if (u_partner_router.first_credit_cycle != 3 || u_partner_router.first_flit_cycle != 5) begin
      fail($sformatf("after the partner's reset its router's first credit went in cycle %0d and its first flit in cycle %0d",
                     u_partner_router.first_credit_cycle, u_partner_router.first_flit_cycle));
    end

    // The DUT renumbers on the partner's fresh flag, but its renumbered flag and its link-up
    // must wait until the old flits have left its RX buffer.
    stall_into_align(400, "after partner reset");
    old_before = old_deliveries;
    u_router.hold_credits = 0;
    wait_link_up(12000, "after partner reset");
    if (old_deliveries == old_before) fail("after partner reset: the DUT held no flit of the old numbering");
    note($sformatf("after partner reset: %0d old flits delivered before the DUT's renumbered flag",
                   old_deliveries - old_before));
    if (u_partner.partner_fresh_seen) fail("the DUT claims to be fresh after the partner's reset");
    expect_retrains(retrains + 1, "after the partner's reset");
    wait_cycles(1000);

    // Every ALIGN flit of the partner's first phase arrives damaged, so the DUT aligns but
    // takes no fields and leaves the phase. The partner is still fresh in the next phase.
    note("partner core reset in mid-traffic, its ALIGN flits damaged");
    read_retrains(retrains);
    timeouts = u_partner.align_timeouts;
    @(posedge partner_clk);
    #0.2;
    partner_rst_n = 1'b0;
    u_partner.damage_align_out = 1;
    repeat (30) @(posedge partner_clk);
    partner_rst_n <= 1'b1;
    wait_align_timeout(timeouts, "second partner reset");
    wait_link_up(12000, "after the ALIGN time-out");
    expect_retrains(retrains + 2, "after the partner's second reset");
    wait_cycles(1500);
    drain(4000, "partner_reset");
    partner_restart_steps();
    finish_run();
  endtask

  // The exchange ends within four rounds of the start of training: up to two for the RX
  // masks (a round already under way, then a whole one), one for the partner to answer
  // the DUT's valid lane map, and one for the DUT's lane map step with valid and
  // have_yours. A fifth round covers the settings replay or channel reset before the
  // rounds, the ALIGN phase and the polling.
  localparam int TRAINING_LIMIT = 5 * ROUND_CYCLES;

  // The replay is 22 settings messages of one handshake each, about ten cycles apiece,
  // and a snapshot of at most about 15 fabric cycles starts it and another shows its end.
  // The limit leaves a margin of three.
  localparam int REPLAY_LIMIT = 1000;

  // forced RX wire 2.35 (MAP_DATA word 1, bit 3) and the idle count, both replayed
  localparam int FORCED_CHANNEL = 2;
  localparam int FORCED_WORD = 1;
  localparam int FORCED_BIT = 3;
  localparam logic [31:0] SHORT_IDLE_CYCLES = 32'd16;

  // Wait for the partner's next link-up after a reset or a retrain, within the training limit.
  task automatic wait_partner_link_up(int ups, longint start, string what);
    while (u_partner.link_ups == ups) begin
      if (cycle - start > TRAINING_LIMIT) begin
        fail($sformatf("%s: the partner saw no link-up within %0d cycles", what, TRAINING_LIMIT));
      end
      wait_cycles(10);
    end
  endtask

  // Hold the core reset for 300 cycles and write IDLE_CYCLES with its address phase ten
  // fabric cycles after the first edge that samples the reset low. No message is in
  // flight, so the write must take no wait state. The reset is released from its own
  // process, because a write that waits for the core side would otherwise never end.
  task automatic settings_write_in_core_reset(int trial);
    int waits;
    longint start;
    @(posedge core_clk);
    #0.2;
    core_rst_n = 1'b0;
    @(posedge core_clk);
    fork
      begin
        wait_cycles(299);
        @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      begin
        repeat (9) @(posedge fabric_clk);
        waits = u_ahb.wait_states;
        reg_write(REG_IDLE_CYCLES, SHORT_IDLE_CYCLES);
        waits = u_ahb.wait_states - waits;
      end
    join
    if (waits != 0) begin
      fail($sformatf("core reset %0d: the IDLE_CYCLES write 10 fabric cycles into the reset took %0d wait states, expected none with no settings message in flight",
                     trial, waits));
    end else begin
      note($sformatf("core reset %0d: the settings write during the reset took no wait state", trial));
    end

    // STATUS leaves link down only once the replay has ended. A read taken 24 fabric
    // cycles after the release no longer shows a snapshot from before it.
    start = cycle;
    settle_status();
    wait_status_state(LINK_TRAIN, REPLAY_LIMIT, $sformatf("core reset %0d: replay", trial));
    note($sformatf("core reset %0d: training %0d cycles after the release", trial, cycle - start));
  endtask

  // Each replay message waits for the acknowledge of the one before, which crosses two
  // flip-flops of rtm_sync on fabric_clk, so messages leave at least three fabric cycles
  // apart. The 22 settings of a replay take at least 132 ns (140 cycles), and training
  // starts only after the replay.
  localparam int REPLAY_MIN_CYCLES = 140;

  // A replay needs the snapshot that starts it, at most about 15 fabric cycles, and then
  // 23 messages (the 22 settings and the bus write) of at most three core and three
  // fabric cycles each, two flip-flops and one register each way: 233 ns, 248 cycles.
  // The limit adds a quarter for the channel reset and margin. A replay that is not taken
  // and goes out a second time takes about twice as long.
  localparam int REPLAY_MAX_CYCLES = 320;

  // The TX wires stay low in reset and while the link is down. The search for training
  // activity starts past the three cycles that the partition reset takes through the reset
  // pipeline after the release.
  localparam int RELEASE_FLIT_CYCLES = 12;

  function automatic bit dut_tx_active();
    return (dut_tx[0] | dut_tx[1] | dut_tx[2] | dut_tx[3]) != '0;
  endfunction

  // Pulse the core reset for two cycles and start an IDLE_CYCLES write at the edge that
  // samples the release, so that its data phase ends 3 to 5 ns later when it takes no
  // wait state. The first training activity on the TX wires must come after the replay.
  task automatic settings_write_after_short_reset(int trial);
    longint start;
    real release_ns, write_ns;
    string what;
    what = $sformatf("short core reset %0d", trial);
    @(posedge core_clk);
    #0.2;
    core_rst_n = 1'b0;
    wait_cycles(2);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(posedge core_clk);
    start = cycle;
    release_ns = $realtime;
    fork
      begin
        reg_write(REG_IDLE_CYCLES, SHORT_IDLE_CYCLES);
        write_ns = $realtime + 1.0 - release_ns;
      end
      begin
        wait_cycles(RELEASE_FLIT_CYCLES);
        do begin
          @(negedge core_clk);
          if (cycle - start > REPLAY_LIMIT) begin
            fail($sformatf("%s: no training within %0d cycles of the release", what, REPLAY_LIMIT));
          end
        end while (!dut_tx_active());
      end
    join
    if (cycle - start < REPLAY_MIN_CYCLES) begin
      fail($sformatf("%s: training started %0d cycles after the release, before the settings replay could have ended (at least %0d cycles)",
                     what, cycle - start, REPLAY_MIN_CYCLES));
    end
    if (cycle - start > REPLAY_MAX_CYCLES) begin
      fail($sformatf("%s: training started %0d cycles after the release, later than one settings replay takes (at most %0d cycles), so the core side did not take the replay",
                     what, cycle - start, REPLAY_MAX_CYCLES));
    end
    note($sformatf("%s: write's data phase ended %0.1f ns after the release, training %0d cycles after it", what,
                   write_ns, cycle - start));
  endtask

  // After the last short reset the applied CTRL and MAP_DATA must be the register values.
  task automatic check_replayed_settings(string what);
    int requests;
    requests = u_partner.sleep_requests_seen;
    wait_cycles(300);
    if (u_partner.sleep_requests_seen != requests) begin
      fail($sformatf("%s: the DUT asked for sleep within 300 idle cycles of link-up though CTRL.sleep_enable is clear, so the replay lost CTRL",
                     what));
    end
    expect_reg(REG_STATUS, 32'h7, LINK_ACTIVE, $sformatf("%s: STATUS with sleep disabled", what));
    if (!u_partner.decoded_mask[FORCED_CHANNEL][32*FORCED_WORD+FORCED_BIT]) begin
      fail($sformatf("%s: forced RX wire %0d.%0d is missing from the DUT's lane map, so the replay lost MAP_DATA", what,
                     FORCED_CHANNEL, 32 * FORCED_WORD + FORCED_BIT));
    end
    reg_write(REG_MAP_INDEX, (FORCED_WORD << 2) | FORCED_CHANNEL);
    settle_status();
    expect_reg(REG_MASK_DATA, 32'h1 << FORCED_BIT, 32'h1 << FORCED_BIT, $sformatf("%s: MASK_DATA of the forced wire", what));
    reg_write(REG_MAP_INDEX, 0);
    note($sformatf("%s: CTRL and MAP_DATA applied", what));
  endtask

  // Settings handshake steps, from a link that is up and idle
  task automatic settings_across_core_resets();
    note("settings handshake across core resets");
    reg_write(REG_CTRL, CTRL_LINK_ENABLE);
    reg_write(REG_IDLE_CYCLES, SHORT_IDLE_CYCLES);
    reg_write(REG_MAP_INDEX, (FORCED_WORD << 2) | FORCED_CHANNEL);
    reg_write(REG_MAP_DATA, 32'h1 << FORCED_BIT);
    reg_write(REG_MAP_INDEX, 0);
    wait_cycles(300);

    // The extra write before the second reset changes the count of messages sent, so that
    // the first and third resets find the handshake in its two different idle states.
    note("settings writes early in long core resets");
    for (int trial = 1; trial <= 3; trial++) begin
      if (trial == 2) begin
        reg_write(REG_CTRL, CTRL_LINK_ENABLE);
        wait_cycles(100);
      end
      settings_write_in_core_reset(trial);
    end

    // An extra settings write before some resets varies the handshake's idle state, and
    // the random gaps vary the phase of the status snapshots at the reset.
    note("settings writes right after short core resets");
    for (int trial = 1; trial <= 24; trial++) begin
      wait_cycles($urandom_range(60, 10));
      if ($urandom_range(1) == 1) begin
        reg_write(REG_CTRL, CTRL_LINK_ENABLE);
        wait_cycles(20);
      end
      settings_write_after_short_reset(trial);
    end
    wait_link_up(TRAINING_LIMIT, "after the short core resets");
    check_replayed_settings("after the short core resets");
    set_traffic(60, 60);
    wait_cycles(300);
    drain(3000, "settings handshake");
  endtask

  task automatic test_core_reset_settings();
    start_up(0);
    settings_across_core_resets();
    finish_run();
  endtask

  // Status handshake across short AHB resets

  // Reset the AHB side for one fabric cycle at a random point of the status handshake and
  // read STATUS at the first two edges after it. The first snapshot after the reset is
  // dropped and a round trip takes at least three fabric cycles, so both reads return zero.
  task automatic status_after_short_ahb_reset(int trial);
    logic [31:0] first, second;
    repeat ($urandom_range(24, 4)) @(posedge fabric_clk);
    u_ahb.reset_assert();
    u_ahb.reset_release_with_reads(2, REG_STATUS, first, second);
    if (first != 0 || second != 0) begin
      fail($sformatf("short AHB reset %0d: STATUS reads 0x%08h at fabric edge 0 and 0x%08h at edge 1, expected zero until the second snapshot after the reset",
                     trial, first, second));
    end
  endtask

  // Status handshake steps, from a link that is up and idle
  task automatic status_across_ahb_resets();
    logic [31:0] data;
    int damaged, ups;
    longint start;

    note("60 AHB resets of one fabric cycle, STATUS read at the first two edges after each");
    for (int trial = 1; trial <= 60; trial++) begin
      status_after_short_ahb_reset(trial);
    end
    settle_status();
    expect_reg(REG_STATUS, 32'h7, LINK_ACTIVE, "STATUS after the short AHB resets");

    // After each short AHB reset CRC_ERRORS starts from zero and counts every damaged flit
    // once. A handshake left out of step loads counts twice or loses them.
    note("AHB resets of one or two fabric cycles, each followed by two single damaged IDLE flits from the partner");
    for (int trial = 1; trial <= 10; trial++) begin
      repeat ($urandom_range(24, 4)) @(posedge fabric_clk);
      u_ahb.reset_assert();
      u_ahb.reset_release($urandom_range(3, 2));
      settle_status();
      expect_reg(REG_CRC_ERRORS, 32'hFFFF, 0, $sformatf("CRC_ERRORS after AHB reset %0d", trial));
      for (int flit = 1; flit <= 2; flit++) begin
        damaged = u_partner.damaged_flits;
        u_partner.damage_wire = $urandom_range(127);
        u_partner.damage_channel = $urandom_range(3);
        while (u_partner.damaged_flits == damaged) wait_cycles(1);
        wait_cycles(150);
        reg_read(REG_CRC_ERRORS, data);
        if (data[15:0] != flit[15:0]) begin
          fail($sformatf("AHB reset %0d: CRC_ERRORS reads %0d after %0d damaged flits since the reset", trial, data[15:0],
                         flit));
        end
      end
    end
    note("CRC_ERRORS counted each damaged flit once after every reset");

    // Every retrain takes the link down and up again, and each must reach IRQ_STATUS.
    for (int retrain = 1; retrain <= 2; retrain++) begin
      reg_write(REG_IRQ_STATUS, 32'hF);
      ups = u_partner.link_ups;
      start = cycle;
      reg_write(REG_CTRL, CTRL_LINK_ENABLE | CTRL_RETRAIN);
      wait_partner_link_up(ups, start, $sformatf("retrain %0d", retrain));
      wait_link_up(TRAINING_LIMIT, $sformatf("retrain %0d", retrain));
      settle_status();
      reg_read(REG_IRQ_STATUS, data);
      if (!data[IRQ_LINK_DOWN] || !data[IRQ_LINK_UP]) begin
        fail($sformatf("retrain %0d after the AHB reset: IRQ_STATUS reads 0x%08h, expected the link down and link up interrupts",
                       retrain, data));
      end
    end
    note("every retrain raised the link down and link up interrupts");
    set_traffic(60, 60);
    wait_cycles(300);
    drain(3000, "status handshake");
  endtask

  task automatic test_ahb_reset_status();
    start_up(0);
    status_across_ahb_resets();
    finish_run();
  endtask

  // wakes and withdrawn requests

  // A wake opens every region within 6 cycles, and a partner asleep for more than 64
  // cycles wakes on the first activity. The ALIGN phase then needs about 60 cycles (9
  // ALIGN flits to the target count, up to 8 more in the deepest FIFO, 16 flits with the
  // aligned flag, the partner's flag back through the 16-cycle RX path). STATUS trails by
  // up to 15 fabric cycles and wait_link_up polls every 40 cycles, so 300 cycles after
  // the cause the verdict is known.
  localparam int WAKE_LINK_LIMIT = 300;

  // sleep without traffic, then stay awake
  task automatic sleep_quietly(string what);
    sleep_from(1);
    wait_asleep(3000, what);
    hold_awake();
  endtask

  // IDLE flits only until the wake's first ALIGN, then data from the partner's E
  localparam int WAKE_BEFORE_ALIGN = 1;
  localparam int WAKE_BEFORE_DATA = 2;
  int wake_data_watch = 0;
  string wake_data_what;

  always @(posedge core_clk) begin
    logic [7:0] code;
    logic [6:0] number;
    if (wake_data_watch != 0 && u_latency.tx_flit_good) begin
      code = control_code(u_latency.tx_flit);
      number = u_latency.tx_flit[486:480];
      if (wake_data_watch == WAKE_BEFORE_ALIGN) begin
        if (is_data(u_latency.tx_flit)) begin
          fail($sformatf("%s: the DUT sent data flit %0d with sequence number %0d before its first ALIGN flit of the wake (partner sleep state %0d, expecting number %0d)",
                         wake_data_what, payload_index(u_latency.tx_flit[479:0]), number, u_partner.sleep_state,
                         u_partner.expected_number));
        end else if (code == MSG_ALIGN) begin
          wake_data_watch = WAKE_BEFORE_DATA;
        end else if (code != MSG_IDLE) begin
          fail($sformatf("%s: the DUT sent control flit 0x%02h before its first ALIGN flit of the wake", wake_data_what,
                         code));
        end
      end else if (is_data(u_latency.tx_flit)) begin
        if (number != u_partner.expected_number) begin
          fail($sformatf("%s: the DUT's first data flit after the wake has sequence number %0d, but the partner expects %0d",
                         wake_data_what, number, u_partner.expected_number));
        end
        wake_data_watch = 0;
      end
    end
  end

  // wake order of STATUS link states
  function automatic int wake_rank(logic [2:0] state);
    case (state)
      LINK_ASLEEP: return 0;
      LINK_WAKE: return 1;
      LINK_ALIGN: return 2;
      LINK_ACTIVE: return 3;
      default: return -1;
    endcase
  endfunction

  // STATUS back to back through a wake
  // A read can miss a state, but it never goes back in the wake order.
  task automatic watch_wake_status(string what);
    logic [31:0] status;
    logic [2:0] last;
    string states;
    int rank, last_rank, active_reads;
    longint start;
    last = LINK_ASLEEP;
    states = " 5";
    last_rank = 0;
    active_reads = 0;
    start = cycle;
    while (active_reads < 16) begin
      reg_read(REG_STATUS, status);
      if (status[2:0] != last) begin
        states = {states, $sformatf(" %0d", status[2:0])};
        last = status[2:0];
      end
      rank = wake_rank(status[2:0]);
      if (rank < last_rank) begin
        fail($sformatf("%s: STATUS read back to back shows link states%s, against the wake order 5, 6, 2, 3", what,
                       states));
      end
      last_rank = rank;
      active_reads = (rank == 3) ? active_reads + 1 : 0;
      if (cycle - start > WAKE_LINK_LIMIT) begin
        fail($sformatf("%s: STATUS shows link states%s and no active link after %0d cycles", what, states,
                       WAKE_LINK_LIMIT));
      end
    end
    note($sformatf("%s: STATUS shows link states%s", what, states));
  endtask

  // Six wakes, alternately on CTRL.wake and on a flit, from an active link with sleep enabled
  task automatic wake_order_steps();
    int retrains, trainings;
    string what;
    read_retrains(retrains);
    trainings = u_partner.trainings;

    for (int wake = 0; wake < 6; wake++) begin
      if (wake % 2 == 0) begin
        what = $sformatf("wake %0d on CTRL.wake", wake);
      end else begin
        what = $sformatf("wake %0d on a flit", wake);
      end
      note(what);
      sleep_quietly(what);

      // wake, watching wires and STATUS
      wake_data_what = what;
      wake_data_watch = WAKE_BEFORE_ALIGN;
      if (wake % 2 == 0) begin
        reg_write(REG_CTRL, CTRL_LINK_ENABLE | CTRL_SLEEP_ENABLE | CTRL_WAKE);
      end else begin
        u_router.send_burst(1);
      end
      watch_wake_status(what);
      wait_link_up(WAKE_LINK_LIMIT, what);
      if (wake_data_watch == WAKE_BEFORE_ALIGN) begin
        fail($sformatf("%s: the link is active, but the DUT sent no ALIGN flit", what));
      end
      drain(2000, what);
      if (wake % 2 == 1 && wake_data_watch != 0) begin
        fail($sformatf("%s: the flit that woke the DUT was delivered, but no data flit was seen on its wires", what));
      end
      wake_data_watch = 0;
    end

    expect_retrains(retrains, "wakes");
    if (u_partner.trainings != trainings) fail("wakes: the partner retrained");
    expect_no_fifo_error("wakes");
  endtask

  task automatic test_wake_order();
    start_up(1);
    wake_order_steps();
    finish_run();
  endtask

  // Channel 3's FIFO writes nothing before its region is on, which its forwarded clock
  // shows, and the aligner needs 9 ALIGN slices from it (the first count and 8 more), one
  // a cycle. The flag then passes the flit register, T5 and T6. So an ALIGN flit decoded
  // less than 12 cycles after channel 3 restarts cannot carry the flag of this wake.
  localparam int ALIGNED_EARLIEST = 12;

  bit wake_flag_watch = 0;
  string wake_flag_what;
  int wake_flag_restarts;
  longint wake_flag_woke;
  int wake_flag_flits;
  bit wake_flag_set;

  // aligned flag through one wake
  always @(posedge core_clk) begin
    bit flag;
    if (wake_flag_watch) begin
      if (wake_flag_woke < 0) begin
        if (u_wake.restarts[3] != wake_flag_restarts) begin
          wake_flag_woke = u_wake.restart[3];
        end
      end else if (u_latency.tx_flit_good && !is_data(u_latency.tx_flit)
                   && control_code(u_latency.tx_flit) == MSG_ALIGN) begin
        flag = u_latency.tx_flit[32];
        wake_flag_flits++;
        if (flag && u_wake.cycle - wake_flag_woke < ALIGNED_EARLIEST) begin
          fail($sformatf("%s: ALIGN flit %0d of the wake carries the aligned flag %0d cycles after tx_fwd_clk[3] restarted, before the DUT can have aligned",
                         wake_flag_what, wake_flag_flits, u_wake.cycle - wake_flag_woke));
        end else if (!flag && wake_flag_set) begin
          fail($sformatf("%s: ALIGN flit %0d of the wake drops the aligned flag that an earlier one carried",
                         wake_flag_what, wake_flag_flits));
        end else if (flag && !wake_flag_set) begin
          note($sformatf("%s: aligned flag from ALIGN flit %0d, %0d cycles after tx_fwd_clk[3] restarted",
                         wake_flag_what, wake_flag_flits, u_wake.cycle - wake_flag_woke));
        end
        wake_flag_set |= flag;
      end else if (u_latency.tx_flit_good && wake_flag_flits > 0) begin
        if (!wake_flag_set) begin
          fail($sformatf("%s: the ALIGN phase of the wake ended without the aligned flag", wake_flag_what));
        end
        wake_flag_watch = 0;
      end
    end
  end

  // Three wakes, by the partner's router, on CTRL.wake and by the partner, from an active
  // link with sleep enabled
  task automatic wake_aligned_flag_steps();
    int retrains, trainings;
    string what;
    read_retrains(retrains);
    trainings = u_partner.trainings;

    for (int wake = 0; wake < 3; wake++) begin
      case (wake)
        0: what = "wake by the partner's router";
        1: what = "wake on CTRL.wake";
        default: what = "wake by the partner";
      endcase
      note(what);
      sleep_quietly(what);

      // wake, watching the aligned flag
      wake_flag_what = what;
      wake_flag_restarts = u_wake.restarts[3];
      wake_flag_woke = -1;
      wake_flag_flits = 0;
      wake_flag_set = 0;
      wake_flag_watch = 1;
      case (wake)
        0: u_partner_router.send_burst(1);
        1: reg_write(REG_CTRL, CTRL_LINK_ENABLE | CTRL_SLEEP_ENABLE | CTRL_WAKE);
        default: u_partner.wake_request = 1;
      endcase
      wait_link_up(WAKE_LINK_LIMIT, what);
      wait_cycles(20);
      if (wake_flag_watch) begin
        fail($sformatf("%s: the link is active, but the DUT's ALIGN phase was not seen to end", what));
      end
      drain(2000, what);
    end

    expect_retrains(retrains, "wakes");
    if (u_partner.trainings != trainings) fail("wakes: the partner retrained");
    expect_no_fifo_error("wakes");
  endtask

  task automatic test_wake_aligned_flag();
    start_up(1);
    wake_aligned_flag_steps();
    finish_run();
  endtask

  // answer held after a given-up request
  // The DUT may act on SLEEP_DONE only once the partner has sent its own.
  task automatic expect_answer_held(longint start, int cycles, int flits, int received, string what);
    bit delivered;
    delivered = 0;
    while (cycle - start < cycles && !u_partner.done_sent) begin
      @(posedge core_clk);
      if (dut_sends(MSG_SLEEP_DONE)) begin
        fail($sformatf("%s: the DUT sent SLEEP_DONE %0d cycles after the partner gave up its request, before the partner sent its own",
                       what, cycle - start));
      end
      if (!u_latency.tx_flit_good) begin
        fail($sformatf("%s: the DUT sent a flit with a bad CRC %0d cycles after the partner gave up its request, so it left the link",
                       what, cycle - start));
      end
      if (u_partner.link != LINK_UP) begin
        fail($sformatf("%s: the partner left the link %0d cycles after it gave up its request", what, cycle - start));
      end
      for (int channel = 0; channel < 4; channel++) begin
        if (u_wake.stopped[channel]) begin
          fail($sformatf("%s: tx_fwd_clk[%0d] stopped %0d cycles after the partner gave up its request", what, channel,
                         cycle - start));
        end
      end
      delivered = u_router.received >= received + flits;
    end
    if (!delivered) begin
      fail($sformatf("%s: the DUT's router received %0d of the partner's %0d flits", what, u_router.received - received,
                     flits));
    end
  endtask

  // request given up on four router flits, the last two SLEEP_DONE look-alikes
  task automatic give_up_after_answer(int again, string what);
    int skip, first, received;
    longint start;

    // line up on plain payloads
    skip = (16 - u_partner_router.next_index % 16) % 16;
    if (skip > 0) begin
      u_partner_router.send_burst(skip);
      drain(2000, {what, ", set-up"});
    end
    first = u_partner_router.next_index;
    sleep_done_payload[first+2] = 1;
    sleep_done_payload[first+3] = 1;
    received = u_router.received;

    // give up as the answer leaves
    u_partner.idle_cycles = 20;
    wait_dut_sends(MSG_SLEEP_ACK, 2000, what);
    u_partner_router.send_burst(4);
    start = cycle;
    u_partner.idle_cycles = again;
    wait_cycles(8);
    if (u_partner.sleep_state != SLEEP_NONE) begin
      fail($sformatf("%s: the partner took the DUT's SLEEP_ACK before its router's flits (sleep state %0d)", what,
                     u_partner.sleep_state));
    end
    expect_answer_held(start, again + 400, 4, received, what);
  endtask

  // Two requests given up after the DUT's answer, from an active link with sleep enabled.
  // Neither side may reach its own idle count in between.
  task automatic sleep_given_up_steps();
    int retrains, trainings;
    string what;
    reg_write(REG_IDLE_CYCLES, 3000);
    u_partner.idle_cycles = 4000;
    read_retrains(retrains);
    trainings = u_partner.trainings;

    for (int round = 0; round < 2; round++) begin
      if (round == 0) begin
        what = "request given up, asked again later";
      end else begin
        what = "request given up, asked again at once";
      end
      note(what);
      give_up_after_answer((round == 0) ? 300 : 1, what);

      // second request, sleep and wake
      wait_asleep(3000, what);
      u_partner.idle_cycles = 4000;
      u_partner_router.send_burst(20);
      wait_link_up(WAKE_LINK_LIMIT, what);
      set_traffic(60, 60);
      wait_cycles(200);
      drain(2000, what);
    end

    expect_retrains(retrains, "given-up requests");
    if (u_partner.trainings != trainings) fail("given-up requests: the partner retrained");
    expect_no_fifo_error("given-up requests");
  endtask

  task automatic test_sleep_given_up();
    release_resets(1);
    reg_write(REG_IDLE_CYCLES, 3000);
    u_partner.idle_cycles = 4000;
    wait_link_up(12000, "start-up");
    sleep_given_up_steps();
    finish_run();
  endtask

  // sleep-request collisions
  // The DUT's idle count starts once it is active, which its first IDLE flit after the ALIGN
  // flits of a wake shows, and has delivered the flit that woke the link. Sample the decoder
  // at the falling edge, after it has run.
  longint dut_active_cycle = 0;
  longint dut_delivery_cycle = 0;
  longint dut_request_cycle = 0;
  bit dut_aligning = 0;
  bit dut_requesting = 0;
  int rx_fwd_edges [4] = '{0, 0, 0, 0};

  always @(negedge core_clk) begin
    logic [7:0] code;
    if (u_latency.tx_flit_good && !is_data(u_latency.tx_flit)) begin
      code = control_code(u_latency.tx_flit);
      if (code == MSG_ALIGN) begin
        dut_aligning = 1;
      end else if (code == MSG_IDLE && dut_aligning) begin
        dut_aligning = 0;
        dut_active_cycle = cycle;
      end
      if (code == MSG_SLEEP_REQ && !dut_requesting) begin
        dut_request_cycle = cycle;
      end
      dut_requesting = code == MSG_SLEEP_REQ;
    end
    if (flit_out_valid) begin
      dut_delivery_cycle = cycle;
    end
  end

  function automatic longint dut_quiet_cycle();
    return (dut_delivery_cycle > dut_active_cycle) ? dut_delivery_cycle : dut_active_cycle;
  endfunction

  for (genvar channel = 0; channel < 4; channel++) begin : rx_edges
    always @(posedge rx_fwd_clk[channel]) begin
      rx_fwd_edges[channel]++;
    end
  end

  // The checks of a wake end well within COLLISION_IDLE_CYCLES, in time to place the next
  // request. The sweep must collide with the DUT's SLEEP_REQ from LATE_FIRST to LATE_LAST
  // cycles after the partner started to ask, where the DUT takes the partner's SLEEP_ACK latest.
  localparam int COLLISION_IDLE_CYCLES = 240;
  localparam int COLLISION_FIRST = 15;
  localparam int COLLISION_LAST = 23;
  localparam int COLLISION_LATE_FIRST = 18;
  localparam int COLLISION_LATE_LAST = 20;

  // The partner asks first, and the DUT's idle count runs out while the partner's SLEEP_REQ is
  // still on its way, so both ask. The partner answers the DUT's SLEEP_REQ, arms on the DUT's
  // SLEEP_ACK and sends SLEEP_DONE 8 cycles later. The first two sleeps are the DUT's alone and
  // time its request from the end of the wake before. Then the partner's request moves one
  // cycle earlier against the DUT's per sleep. Every sleep must gate both sides, and every wake
  // must pass the ALIGN phase to active without a training. A flit at the partner's router
  // wakes the link, so that the partner's ALIGN flits reach FIFOs that may still hold its flush.
  task automatic sleep_collision_steps();
    int retrains, trainings, partner_trainings, partner_retrains, requests, acks, lead, offset;
    int edges [4];
    int offsets [$];
    longint span, target, asked, start;
    string what, seen;

    reg_write(REG_IDLE_CYCLES, COLLISION_IDLE_CYCLES);
    u_partner.idle_cycles = 4000;
    read_retrains(retrains);
    trainings = u_partner.trainings;
    span = 0;

    for (int round = 0; round < COLLISION_LAST - COLLISION_FIRST + 3; round++) begin
      lead = COLLISION_FIRST + round - 2;
      what = (round < 2) ? $sformatf("collision timing %0d", round) : $sformatf("sleep collision %0d", round - 2);
      note(what);

      // let the partner ask lead cycles before the DUT's SLEEP_REQ is due
      requests = u_partner.sleep_requests_seen;
      acks = u_latency.sleep_ack_flits;
      asked = cycle;
      if (round >= 2) begin
        target = dut_quiet_cycle() + span - lead;
        if (cycle >= target) fail($sformatf("%s: the wake before ended %0d cycles too late", what, cycle - target + 1));
        while (cycle < target) @(negedge core_clk);
        u_partner.sleep_request = 1;
        @(negedge core_clk);
        if (u_partner.sleep_state != SLEEP_REQUEST) fail($sformatf("%s: the partner did not ask", what));
        asked = cycle;
      end

      // check that both sides gated
      wait_asleep(3000, what);
      for (int channel = 0; channel < 4; channel++) begin
        edges[channel] = rx_fwd_edges[channel];
      end
      wait_cycles(8);
      for (int channel = 0; channel < 4; channel++) begin
        if (rx_fwd_edges[channel] != edges[channel]) begin
          fail($sformatf("%s: rx_fwd_clk[%0d] still runs while the partner sleeps", what, channel));
        end
      end
      if (!u_wake.all_stopped()) fail($sformatf("%s: tx_fwd_clk still runs while the DUT sleeps", what));

      // measure the request timing
      if (round == 1) begin
        span = dut_request_cycle - dut_quiet_cycle();
        note($sformatf("%s: the DUT sends SLEEP_REQ %0d cycles after the wake", what, span));
      end else if (round >= 2 && (dut_request_cycle < asked || u_partner.sleep_requests_seen == requests)) begin
        note($sformatf("%s: the DUT answered before its own request, no collision", what));
      end else if (round >= 2) begin
        offset = int'(dut_request_cycle - asked);
        what = $sformatf("%s (DUT SLEEP_REQ %0d cycles after the partner asked)", what, offset);
        if (u_latency.sleep_ack_flits == acks) fail($sformatf("%s: the DUT did not answer", what));
        offsets.push_back(offset);
        note(what);
      end

      // wake from the partner's router
      partner_trainings = u_partner.trainings;
      partner_retrains = u_partner.retrains;
      start = cycle;
      u_partner_router.send_burst(1);
      watch_wake_status(what);
      wait_link_up(WAKE_LINK_LIMIT, what);
      if (u_partner.trainings != partner_trainings || u_partner.retrains != partner_retrains) begin
        fail($sformatf("%s: the partner trained during the wake", what));
      end
      if (dut_active_cycle < start) fail($sformatf("%s: no IDLE flit after the DUT's ALIGN flits", what));
      drain(WAKE_LINK_LIMIT, what);
    end

    // check the offsets covered
    seen = "";
    foreach (offsets[index]) seen = {seen, $sformatf(" %0d", offsets[index])};
    note($sformatf("sleep collisions at offsets%s", seen));
    for (int wanted = COLLISION_LATE_FIRST; wanted <= COLLISION_LATE_LAST; wanted++) begin
      offset = -1;
      foreach (offsets[index]) if (offsets[index] == wanted) offset = wanted;
      if (offset < 0) begin
        fail($sformatf("sleep collisions: none with the DUT's SLEEP_REQ %0d cycles after the partner's (offsets%s)",
                       wanted, seen));
      end
    end

    // send traffic after the wakes
    hold_awake();
    set_traffic(60, 60);
    wait_cycles(300);
    drain(2000, "sleep collisions");
    expect_retrains(retrains, "sleep collisions");
    if (u_partner.trainings != trainings) fail("sleep collisions: the partner retrained");
    expect_no_fifo_error("sleep collisions");
  endtask

  task automatic test_sleep_collision();
    release_resets(1);
    reg_write(REG_IDLE_CYCLES, 4000);
    u_partner.idle_cycles = 4000;
    wait_link_up(12000, "start-up");
    sleep_collision_steps();
    finish_run();
  endtask

  // Link-up bound of a training. An RX engine has its mask within two partner rounds of the
  // partner's clock running (up to one round to reach a marker frame, one through the PRBS
  // step). The lane map exchange then takes at most three rounds more: valid goes out in the
  // next lane map step, the partner answers with have_yours in its next one, and the side
  // ends after a whole lane map step with both flags. The ALIGN phase needs under 256 cycles.
  localparam int TRAIN_BOUND = 5 * ROUND_CYCLES + 256;

  // A partner that restarts mid-round may leave the DUT one round to discard what it took
  // from the old round before it trains on the new one.
  localparam int RESTART_BOUND = TRAIN_BOUND + ROUND_CYCLES;

  // The replay and the channel reset take well under a round, and the first healthy engine
  // has its mask two rounds later. An engine without a mask 2048 cycles after that fails its
  // channel, and the status snapshot fits in what is left of the first round.
  localparam int FAILED_BOUND = 3 * ROUND_CYCLES + 2048;

  // rx_fwd_clk[3] stops under traffic for longer than the FIFO error, the retrain and its
  // 8-cycle channel reset take, so the channel reset begins and ends with the clock stopped.
  task automatic clock_stall_steps();
    logic [31:0] status;
    int stall;
    stall = 200;
    set_traffic(80, 80);
    wait_cycles(300);

    // stop rx_fwd_clk[3]
    note($sformatf("rx_fwd_clk[3] held high for %0d cycles under traffic", stall));
    u_partner.skip_edges[0] = stall;
    while (u_partner.skip_edges[0] > 0) begin
      @(posedge core_clk);
    end
    reg_read(REG_STATUS, status);
    note($sformatf("rx_fwd_clk[3] runs again, STATUS 0x%08h", status));

    // train again once it runs
    wait_link_up(TRAIN_BOUND, "after the stall of rx_fwd_clk[3]");
    settle_status();
    expect_reg(REG_STATUS, 32'hF00, 32'h0, "STATUS FIFO errors after the stall");
    drain(4000, "clock_stall");
  endtask

  task automatic test_clock_stall();
    start_up(0);
    clock_stall_steps();
    finish_run();
  endtask

  // Both sides fall asleep, and a MAP_DATA write wakes the DUT with a retrain behind it. The
  // retrain's channel reset falls while the partner, asleep for fewer than WAKE_ARM_CYCLES,
  // still holds its forwarded clocks stopped. The new masks must carry the forced wire.
  // The step starts from an active link with sleep enabled, no forced wire and no traffic.
  task automatic sleep_retrain_steps();
    logic [135:0] forced [4];
    longint start;
    int wakes;

    // force wire 40 of RX channel 2 later
    for (int channel = 0; channel < 4; channel++) begin
      forced[channel] = '0;
    end
    forced[2][40] = 1'b1;
    reg_write(REG_IDLE_CYCLES, 300);
    u_partner.idle_cycles = 4000;

    note("both sides idle into sleep");
    start = cycle;
    while (!(u_partner.sleep_state == SLEEP_ASLEEP && u_wake.all_stopped())) begin
      if (cycle - start > 3000) fail("sleep_retrain: the two sides did not fall asleep within 3000 cycles");
      @(posedge core_clk);
    end
    note($sformatf("both sides asleep, the partner for %0d cycles", u_partner.asleep_cycles));

    // wake by MAP_DATA, retrain behind it
    wakes = u_partner.wakes;
    reg_write(REG_MAP_INDEX, (1 << 2) | 2);
    reg_write(REG_MAP_DATA, 32'h1 << 8);
    reg_write(REG_CTRL, CTRL_LINK_ENABLE | CTRL_RETRAIN);
    note($sformatf("MAP_DATA and CTRL.retrain written, the partner asleep for %0d cycles", u_partner.asleep_cycles));
    u_partner.sleep_enable = 0;

    // partner wakes on activity
    start = cycle;
    while (u_partner.wakes == wakes) begin
      if (cycle - start > 2000) fail("sleep_retrain: the partner did not wake on the DUT's activity");
      @(posedge core_clk);
    end
    note("the partner wakes on the DUT's activity");

    // The woken partner waits in its ALIGN phase for the full time-out before it trains.
    wait_link_up(ALIGN_TIMEOUT + TRAIN_BOUND, "retrain from sleep");
    reg_write(REG_MAP_INDEX, 0);
    check_masks(forced, "retrain from sleep");
    drain(2000, "sleep_retrain");
  endtask

  // A retrain written with a wake while both sides sleep has its channel reset end while the
  // partner, asleep for fewer than WAKE_ARM_CYCLES, still holds its forwarded clocks stopped.
  // Every receive FIFO must come out of that reset empty on both sides, whatever its write
  // pointer was at the sleep, so each round runs traffic for a different time before it sleeps.
  localparam int SLEEP_RETRAIN_ROUNDS = 8;

  task automatic retrain_from_sleep(int round);
    string what;
    int traffic_cycles, retrains, trainings, ups, wakes;
    longint start, low;

    what = $sformatf("retrain from sleep %0d", round);
    traffic_cycles = 100 + 53 * round;
    note($sformatf("%s, after %0d cycles of traffic", what, traffic_cycles));

    // traffic, then idle into sleep
    set_traffic(70, 70);
    wait_cycles(traffic_cycles);
    drain(2000, what);
    read_retrains(retrains);
    trainings = u_partner.trainings;
    ups = u_partner.link_ups;
    wakes = u_partner.wakes;
    sleep_from(1);
    start = cycle;
    while (!(u_partner.sleep_state == SLEEP_ASLEEP && u_wake.all_stopped())) begin
      if (cycle - start > 3000) fail($sformatf("%s: the two sides did not fall asleep within 3000 cycles", what));
      @(posedge core_clk);
    end

    // retrain and wake in one write
    reg_write(REG_CTRL, CTRL_LINK_ENABLE | CTRL_SLEEP_ENABLE | CTRL_RETRAIN | CTRL_WAKE);

    // The TX wires stay low from the channel reset until the partner's clocks run, so wires
    // low for 8 cycles before the partner wakes show that the reset ended with them stopped.
    start = cycle;
    low = -1;
    while (u_partner.wakes == wakes) begin
      if (low < 0 && dut_tx[0] == '0 && dut_tx[1] == '0 && dut_tx[2] == '0 && dut_tx[3] == '0) low = cycle;
      if (cycle - start > 2000) fail($sformatf("%s: the partner did not wake on the DUT's activity", what));
      @(posedge core_clk);
    end
    if (low < 0 || cycle - low < 8) begin
      fail($sformatf("%s: the DUT's channel reset did not end before the partner woke (TX wires low for %0d cycles)",
                     what, (low < 0) ? 0 : cycle - low));
    end
    note($sformatf("%s: TX wires low for %0d cycles when the partner woke, %0d cycles into its sleep", what, cycle - low,
                   u_partner.asleep_cycles));

    // one training on each side
    // The woken partner would wait out its ALIGN time-out before it trains. Ask it to retrain
    // at once instead, to halve the round. Its clocks already run, so the DUT's FIFOs have met
    // the hazard by then.
    u_partner.retrain_request = 1;
    hold_awake();
    wait_link_up(TRAIN_BOUND, what);
    expect_retrains(retrains + 1, what);
    if (u_partner.trainings != trainings + 1 || u_partner.link_ups != ups + 1) begin
      fail($sformatf("%s: the partner trained %0d times and came up %0d times, expected once each", what,
                     u_partner.trainings - trainings, u_partner.link_ups - ups));
    end
    expect_no_fifo_error(what);

    // traffic after the retrain
    set_traffic(60, 60);
    wait_cycles(300);
    drain(2000, what);
  endtask

  // Retrains from sleep, from an active link
  task automatic retrains_from_sleep_steps();
    reg_write(REG_CTRL, CTRL_LINK_ENABLE | CTRL_SLEEP_ENABLE);
    u_partner.sleep_enable = 1;
    for (int round = 0; round < SLEEP_RETRAIN_ROUNDS; round++) begin
      retrain_from_sleep(round);
    end
  endtask

  task automatic test_sleep_retrain();
    release_resets(1);
    reg_write(REG_IDLE_CYCLES, 300);
    u_partner.idle_cycles = 4000;
    wait_link_up(12000, "start-up");
    sleep_retrain_steps();
    finish_run();
  endtask

  task automatic partner_restart_in_prbs(int offset, bit core_reset, string what);
    longint start;
    start = cycle;
    while (!(u_partner.link == LINK_TRAINING && u_partner.round_position == PRBS_STEP + offset)) begin
      if (cycle - start > 3 * ROUND_CYCLES) fail($sformatf("%s: the partner's round reached no PRBS step", what));
      @(posedge partner_clk);
    end
    note($sformatf("%s, %0d cycles into the partner's PRBS step", what, offset));
    if (core_reset) begin
      #0.2;
      partner_rst_n = 1'b0;
      repeat (20) @(posedge partner_clk);
      partner_rst_n <= 1'b1;
    end else begin
      u_partner.retrain_request = 1;
    end
    wait_link_up(RESTART_BOUND, what);
  endtask

  task automatic retrain_both();
    int trainings;
    trainings = u_partner.trainings;
    reg_write(REG_CTRL, CTRL_LINK_ENABLE | CTRL_RETRAIN);
    while (u_partner.trainings == trainings) begin
      wait_cycles(1);
    end
  endtask

  // The partner restarts its training while the DUT's RX engines check its PRBS step: by a
  // retrain 200 cycles into the step, then by a core reset 20 cycles in. A retrain of both
  // sides starts each training from an active link.
  task automatic partner_restart_steps();
    retrain_both();
    partner_restart_in_prbs(200, 0, "partner retrain");
    retrain_both();
    partner_restart_in_prbs(20, 1, "partner core reset");

    // traffic after the restarts
    set_traffic(80, 80);
    wait_cycles(500);
    drain(3000, "partner_restart");
  endtask

  task automatic test_partner_restart();
    start_up(0);
    partner_restart_steps();
    finish_run();
  endtask

  task automatic wait_channel_failed(int channel, string what);
    logic [31:0] status, interrupts;
    longint start;
    start = cycle;
    forever begin
      reg_read(REG_STATUS, status);
      if (status[4+channel]) break;
      if (cycle - start > FAILED_BOUND) begin
        reg_read(REG_IRQ_STATUS, interrupts);
        fail($sformatf("%s: RX channel %0d not marked failed after %0d cycles (STATUS 0x%08h, IRQ_STATUS 0x%08h)", what,
                       channel, FAILED_BOUND, status, interrupts));
      end
      wait_cycles(50);
    end
    if (status[7:4] != 4'(1 << channel) || status[2:0] != LINK_TRAIN) begin
      fail($sformatf("%s: STATUS 0x%08h, expected training with only RX channel %0d failed", what, status, channel));
    end
    settle_status();
    reg_read(REG_IRQ_STATUS, interrupts);
    repeat (4) @(posedge fabric_clk);
    if (!interrupts[IRQ_CHANNEL_FAILED] || ahb_irq !== 1'b1) begin
      fail($sformatf("%s: IRQ_STATUS 0x%08h and ahb_irq %b, expected the channel failed interrupt", what, interrupts,
                     ahb_irq));
    end
    note($sformatf("%s: RX channel %0d failed after %0d cycles, interrupt raised", what, channel, cycle - start));
  endtask

  // Two RX channels whose engines never reach their mask step, each after a core reset. Nine
  // wires of RX channel 2 are high in the quiet cycles of the search (eight stuck at 1, one
  // inverted). Then 68 wires of RX channel 1 stuck at 0 leave exactly 68 ones in the start
  // step. The wire faults of the run before are cleared first.
  task automatic failed_channel_steps();
    // nine wires high on RX channel 2
    u_rx_faults.clear_all();
    u_tx_faults.clear_all();
    for (int bad = 0; bad < MAX_BAD_WIRES; bad++) begin
      u_rx_faults.stick(2, 5 + 15 * bad, 1'b1);
    end
    u_rx_faults.invert(2, 127);
    reg_write(REG_IRQ_STATUS, 32'hF);
    reg_write(REG_IRQ_ENABLE, 32'h1 << IRQ_CHANNEL_FAILED);
    core_reset_pulse();
    note("nine wires of RX channel 2 high in the quiet cycles");
    wait_channel_failed(2, "nine wires high");

    // 68 wires low on RX channel 1
    u_rx_faults.clear_all();
    for (int wire_index = 0; wire_index < 2 * 68; wire_index += 2) begin
      u_rx_faults.stick(1, wire_index, 1'b0);
    end
    core_reset_pulse();
    reg_write(REG_IRQ_STATUS, 32'hF);
    note("68 wires of RX channel 1 stuck at 0");
    wait_channel_failed(1, "68 wires low");
  endtask

  task automatic test_failed_channel();
    start_up(0);
    failed_channel_steps();
    finish_run();
  endtask

  // every RX channel broken at once
  // An RX channel whose engine has no mask fails 2048 cycles after the first round of the
  // partner's training was seen in the slices read from a FIFO, at the round's eighth marker.
  // The DUT reads its FIFOs from the start of its own training, which its first marker shows,
  // so the bench counts from the later of that and the start of the partner's training. A
  // whole round of the partner starts within 968 cycles of either, its eighth marker follows
  // 112 cycles later, and the marker is in a slice read from the FIFO at most 16 cycles after
  // that, the RX latency limit. The failure then needs a status snapshot of at most 15 fabric
  // cycles (32 core cycles) and a register read of under 8 cycles:
  // 968 + 112 + 16 + 2048 + 32 + 8 = 3184 cycles.
  localparam int ALL_FAILED_BOUND = ROUND_CYCLES + 112 + 16 + 2048 + 32 + 8;

  // wires stuck high, inverted and stuck low on RX channels 0 to 3, in each step
  localparam int BROKEN_STEPS = 7;
  localparam int BROKEN_HIGH [BROKEN_STEPS][4] = '{'{8, 0, 0, 9}, '{9, 10, 11, 10}, '{0, 0, 0, 0},
                                                   '{10, 0, 0, 0}, '{0, 11, 0, 0}, '{0, 0, 9, 0}, '{0, 0, 0, 10}};
  localparam int BROKEN_INVERTED [BROKEN_STEPS][4] = '{'{1, 0, 0, 2}, '{0, 0, 0, 0}, '{0, 0, 0, 0},
                                                       '{0, 0, 0, 0}, '{0, 0, 0, 0}, '{0, 0, 0, 0}, '{0, 0, 0, 0}};
  localparam int BROKEN_LOW [BROKEN_STEPS][4] = '{'{0, 81, 110, 0}, '{0, 0, 0, 0}, '{136, 136, 136, 136},
                                                  '{0, 136, 136, 136}, '{136, 0, 136, 136}, '{136, 136, 0, 136},
                                                  '{136, 136, 136, 0}};

  // RX channels that the partner's rounds reach, in each step
  localparam logic [3:0] ROUNDS_REACH [BROKEN_STEPS] = '{4'hF, 4'hF, 4'h0, 4'h1, 4'h2, 4'h4, 4'h8};

  // Seven core resets, each followed by a training with every RX channel broken so that no
  // engine reaches its mask step, the partner training and every forwarded clock running.
  // First nine and eleven wires high with 81 and 110 wires low, then 9 to 11 wires high on
  // every channel, at random positions from a fixed seed. Each time at least 9 wires of each
  // channel carry the partner's rounds, so every channel must fail. Then every wire low, as
  // from a partner that does not train, which must fail no channel. Last, the rounds reach
  // one channel at a time, with 9 to 11 wires of it high and every wire of the other three
  // low. Rounds seen on that channel alone must still fail all four.
  task automatic all_channels_failed_steps();
    logic [31:0] status, interrupts;
    logic [135:0] carried;
    logic [3:0] reached;
    int unsigned seed;
    bit rounds_carried, started;
    longint origin, start;
    string what;

    seed = 32'd7411;
    reg_write(REG_IRQ_ENABLE, 32'h1 << IRQ_CHANNEL_FAILED);
    u_tx_faults.clear_all();
    for (int step = 0; step < BROKEN_STEPS; step++) begin
      what = (step == 0) ? "every RX channel broken, 9 and 11 wires high, 81 and 110 low"
           : (step == 1) ? "every RX channel broken, 9 to 11 wires high"
           : (step == 2) ? "every RX wire low"
           : $sformatf("rounds on RX channel %0d only, %0d of its wires high", step - 3, BROKEN_HIGH[step][step - 3]);

      // break the wires
      u_rx_faults.clear_all();
      for (int channel = 0; channel < 4; channel++) begin
        repeat (BROKEN_HIGH[step][channel]) u_rx_faults.stick(channel, u_rx_faults.pick_wire(channel, seed), 1'b1);
        repeat (BROKEN_INVERTED[step][channel]) u_rx_faults.invert(channel, u_rx_faults.pick_wire(channel, seed));
        repeat (BROKEN_LOW[step][channel]) u_rx_faults.stick(channel, u_rx_faults.pick_wire(channel, seed), 1'b0);
      end

      // check which channels the partner's rounds reach
      // Only wires 0 to 127 are read for the markers step, so wires 128 to 135 do not count.
      for (int channel = 0; channel < 4; channel++) begin
        carried = u_rx_faults.carrying(channel);
        reached[channel] = $countones(carried[127:0]) > MAX_BAD_WIRES;
      end
      if (reached != ROUNDS_REACH[step]) begin
        fail($sformatf("%s: the partner's rounds reach RX channels 0x%0h, expected 0x%0h", what, reached,
                       ROUNDS_REACH[step]));
      end
      rounds_carried = reached != '0;

      // wait for both sides to train
      core_reset_pulse();
      note(what);
      start = cycle;
      started = 0;
      do begin
        @(negedge core_clk);
        started |= (dut_tx[0] | dut_tx[1] | dut_tx[2] | dut_tx[3]) != '0;
        if (cycle - start > 3 * ROUND_CYCLES) fail($sformatf("%s: no training %0d cycles after the core reset", what,
                                                             3 * ROUND_CYCLES));
      end while (!(started && u_partner.link == LINK_TRAINING));
      origin = cycle;
      reg_write(REG_IRQ_STATUS, 32'hF);

      // poll STATUS up to the bound
      forever begin
        reg_read(REG_STATUS, status);
        if (rounds_carried && status[7:4] == 4'hF) break;
        if (!rounds_carried && status[7:4] != 4'h0) begin
          fail($sformatf("%s: STATUS 0x%08h shows channels failed %0d cycles after training started", what, status,
                         cycle - origin));
        end
        if (cycle - origin > ALL_FAILED_BOUND) begin
          if (!rounds_carried) break;
          reg_read(REG_IRQ_STATUS, interrupts);
          fail($sformatf("%s: STATUS 0x%08h shows channels failed 0x%0h %0d cycles after training started, expected 0xF (IRQ_STATUS 0x%08h)",
                         what, status, status[7:4], cycle - origin, interrupts));
        end
        wait_cycles(10);
      end

      // check the interrupt
      // Wait for the next snapshot first. The snapshot that shows the failed bits can still
      // leave their event for the one after it.
      settle_status();
      reg_read(REG_IRQ_STATUS, interrupts);
      if (rounds_carried && !interrupts[IRQ_CHANNEL_FAILED]) begin
        fail($sformatf("%s: IRQ_STATUS 0x%08h with every channel failed, expected the channel failed interrupt", what,
                       interrupts));
      end
      if (!rounds_carried && interrupts[IRQ_CHANNEL_FAILED]) begin
        fail($sformatf("%s: IRQ_STATUS 0x%08h shows the channel failed interrupt", what, interrupts));
      end
      if (status[2:0] == LINK_ACTIVE) fail($sformatf("%s: link active with every RX channel broken", what));
      note($sformatf("%s: STATUS 0x%08h %0d cycles after training started", what, status, cycle - origin));
    end
  endtask

  task automatic test_all_channels_failed();
    start_up(0);
    all_channels_failed_steps();
    finish_run();
  endtask

  // No channel has more than 8 bad wires in the steps below, so none may fail. Only the
  // channel failed interrupt is enabled, and ahb_irq is watched on every fabric edge.
  bit unfailed_watch = 0;
  string unfailed_what;
  string unfailed_event;
  longint unfailed_origin;

  always @(posedge fabric_clk) begin
    if (unfailed_watch && ahb_irq === 1'b1) begin
      fail($sformatf("%s: ahb_irq rose with only the channel failed interrupt enabled, %0d cycles after %s, though no channel has more than 8 bad wires",
                     unfailed_what, cycle - unfailed_origin, unfailed_event));
    end
  end

  task automatic watch_unfailed(string what);
    reg_write(REG_IRQ_ENABLE, 32'h0);
    reg_write(REG_IRQ_STATUS, 32'hF);
    reg_write(REG_IRQ_ENABLE, 32'h1 << IRQ_CHANNEL_FAILED);
    repeat (4) @(posedge fabric_clk);
    unfailed_what = what;
    unfailed_event = "the step began";
    unfailed_origin = cycle;
    unfailed_watch = 1;
  endtask

  task automatic mark_unfailed_origin(string event_name);
    unfailed_event = event_name;
    unfailed_origin = cycle;
  endtask

  // Poll STATUS until both sides are up, with no channel failed on the way.
  task automatic wait_link_up_unfailed(int limit, string what);
    logic [31:0] status, interrupts;
    longint start;
    start = cycle;
    forever begin
      reg_read(REG_STATUS, status);
      if (status[7:4] != 4'h0) begin
        reg_read(REG_IRQ_STATUS, interrupts);
        fail($sformatf("%s: STATUS 0x%08h shows channels failed 0x%0h %0d cycles after %s, though no channel has more than 8 bad wires (IRQ_STATUS 0x%08h)",
                       what, status, status[7:4], cycle - unfailed_origin, unfailed_event, interrupts));
      end
      if (status[2:0] == LINK_ACTIVE && u_partner.link == LINK_UP && u_partner.sleep_state == SLEEP_NONE) break;
      if (cycle - start > limit) begin
        fail($sformatf("%s: link not active after %0d cycles (STATUS 0x%08h, partner link state %0d)", what, limit,
                       status, u_partner.link));
      end
      wait_cycles(40);
    end
    settle_status();
    reg_read(REG_IRQ_STATUS, interrupts);
    if (interrupts[IRQ_CHANNEL_FAILED]) begin
      fail($sformatf("%s: IRQ_STATUS 0x%08h shows the channel failed interrupt, though no channel has more than 8 bad wires",
                     what, interrupts));
    end
    unfailed_watch = 0;
    note($sformatf("%s: link active %0d cycles after %s, no channel failed", what, cycle - unfailed_origin,
                   unfailed_event));
  endtask

  // Both sides sleep, and the partner wakes on its own cause into the ALIGN phase of its wake.
  // The DUT's core reset falls 16 to 24 cycles later, so the DUT trains after its settings
  // replay while the partner sends ALIGN flits. The partner finds no ALIGN slice in the DUT's
  // rounds, waits out its ALIGN time-out and then trains. The link must come up without a
  // failed channel.
  task automatic align_wait_reset_steps();
    int timeouts;
    longint start;
    string what;
    what = "core reset while the partner waits in its ALIGN phase";
    note(what);
    reg_write(REG_CTRL, CTRL_LINK_ENABLE | CTRL_SLEEP_ENABLE);
    u_partner.sleep_enable = 1;
    sleep_quietly(what);
    watch_unfailed(what);
    timeouts = u_partner.align_timeouts;

    // wake the partner alone
    u_partner.wake_request = 1;
    start = cycle;
    while (u_partner.link != LINK_ALIGNING || u_partner.sleep_state != SLEEP_NONE) begin
      if (cycle - start > 200) fail($sformatf("%s: the partner did not wake into its ALIGN phase", what));
      @(posedge core_clk);
    end
    mark_unfailed_origin("the partner's ALIGN phase began");

    // core reset in cycles 16 to 24 of the partner's ALIGN phase
    wait_cycles(15);
    @(posedge core_clk);
    #0.2;
    core_rst_n = 1'b0;
    wait_cycles(8);
    @(negedge core_clk);
    core_rst_n = 1'b1;

    wait_link_up_unfailed(ALIGN_TIMEOUT + TRAIN_BOUND, what);
    if (u_partner.align_timeouts == timeouts) begin
      fail($sformatf("%s: the partner's ALIGN phase did not time out, so the partner did not wait while the DUT trained",
                     what));
    end
    reg_write(REG_CTRL, CTRL_LINK_ENABLE);
    u_partner.sleep_enable = 0;
    drain(2000, what);
  endtask

  task automatic test_align_wait_reset();
    start_up(0);
    align_wait_reset_steps();
    finish_run();
  endtask

  // CTRL.retrain written while both sides sleep is held until the wake has ended. A CTRL.wake
  // write then wakes the DUT, the partner wakes on its activity into the ALIGN phase of its
  // wake, and the DUT trains while the partner waits out its ALIGN time-out.
  task automatic align_wait_retrain_steps();
    int timeouts, wakes;
    longint start;
    string what;
    what = "retrain written in sleep while the partner waits in its ALIGN phase";
    note(what);
    reg_write(REG_CTRL, CTRL_LINK_ENABLE | CTRL_SLEEP_ENABLE);
    u_partner.sleep_enable = 1;
    sleep_quietly(what);
    watch_unfailed(what);
    timeouts = u_partner.align_timeouts;
    wakes = u_partner.wakes;

    // retrain, then wake
    reg_write(REG_CTRL, CTRL_LINK_ENABLE | CTRL_SLEEP_ENABLE | CTRL_RETRAIN);
    reg_write(REG_CTRL, CTRL_LINK_ENABLE | CTRL_SLEEP_ENABLE | CTRL_WAKE);
    start = cycle;
    while (u_partner.wakes == wakes) begin
      if (cycle - start > 2000) fail($sformatf("%s: the partner did not wake on the DUT's activity", what));
      @(posedge core_clk);
    end
    mark_unfailed_origin("the partner woke");

    wait_link_up_unfailed(ALIGN_TIMEOUT + TRAIN_BOUND, what);
    if (u_partner.align_timeouts == timeouts) begin
      fail($sformatf("%s: the partner's ALIGN phase did not time out, so the partner did not wait while the DUT trained",
                     what));
    end
    drain(2000, what);
  endtask

  task automatic test_align_wait_retrain();
    start_up(1);
    hold_awake();
    align_wait_retrain_steps();
    finish_run();
  endtask

  // The DUT retrains and the partner trains on its bad flits. The partner then restarts this
  // many cycles into its first round, in its start or PRBS step, so that the DUT's engines
  // report only from a round that starts long after the partner's first.
  localparam int RESTART_POINTS [2] = '{442, 600};
  localparam bit RESTART_BY_RESET [2] = '{0, 1};

  task automatic restart_sweep_steps();
    string what;
    for (int point = 0; point < 2; point++) begin
      if (RESTART_BY_RESET[point]) begin
        what = $sformatf("partner core reset %0d cycles into its first round", RESTART_POINTS[point]);
      end else begin
        what = $sformatf("partner retrain %0d cycles into its first round", RESTART_POINTS[point]);
      end
      note(what);
      watch_unfailed(what);
      retrain_both();
      while (!(u_partner.link == LINK_TRAINING && u_partner.round_position == RESTART_POINTS[point])) begin
        @(posedge partner_clk);
      end
      mark_unfailed_origin("the partner's restart");

      // restart the partner
      if (RESTART_BY_RESET[point]) begin
        #0.2;
        partner_rst_n = 1'b0;
        repeat (20) @(posedge partner_clk);
        partner_rst_n <= 1'b1;
      end else begin
        u_partner.retrain_request = 1;
      end
      wait_link_up_unfailed(RESTART_BOUND, what);
    end
    set_traffic(80, 80);
    wait_cycles(300);
    drain(3000, "restart sweep");
  endtask

  task automatic test_restart_sweep();
    start_up(0);
    restart_sweep_steps();
    finish_run();
  endtask

  function automatic int reset_wires_passed();
    return rounds[0].u_round.reset_wires_passed + rounds[1].u_round.reset_wires_passed
           + rounds[2].u_round.reset_wires_passed + rounds[3].u_round.reset_wires_passed;
  endfunction

  task automatic announce_channel_reset();
    rounds[0].u_round.expect_channel_reset();
    rounds[1].u_round.expect_channel_reset();
    rounds[2].u_round.expect_channel_reset();
    rounds[3].u_round.expect_channel_reset();
  endtask

  task automatic expect_reset_wires(int earlier, string what);
    if (reset_wires_passed() < earlier + 4) begin
      fail($sformatf("%s: the TX wires of only %0d channels went low and then to a marker", what,
                     reset_wires_passed() - earlier));
    end
    note($sformatf("%s: TX wires low from the reset to the first marker on every channel", what));
  endtask

  // The first status snapshot after a core reset shows the link down. A snapshot takes at
  // most about 15 fabric cycles (32 core cycles), so 100 cycles leave room for the polling.
  localparam int RESET_SHOWN_LIMIT = 100;

  // STATUS keeps its last snapshot through a core reset, and the partner may not yet have
  // seen the link fail, so wait for either before waiting for the link.
  task automatic wait_reset_shown(string what);
    logic [31:0] status;
    longint start;
    start = cycle;
    forever begin
      reg_read(REG_STATUS, status);
      if (status[2:0] != LINK_ACTIVE || u_partner.link != LINK_UP) break;
      if (cycle - start > RESET_SHOWN_LIMIT) begin
        fail($sformatf("%s: STATUS 0x%08h and the partner still show the link active %0d cycles after the reset", what,
                       status, RESET_SHOWN_LIMIT));
      end
      wait_cycles(10);
    end
  endtask

  // TX wires from each reset to the first marker: a retrain from the active state, a retrain
  // in the DUT's PRBS step and a core reset, from an active link
  task automatic reset_wires_steps();
    int passed;
    longint start;

    note("retrain from the active state");
    wait_cycles(100);
    passed = reset_wires_passed();
    announce_channel_reset();
    reg_write(REG_CTRL, CTRL_LINK_ENABLE | CTRL_RETRAIN);
    start = cycle;
    while (!(rounds[0].u_round.synced && rounds[0].u_round.position == PRBS_STEP + 50)) begin
      if (cycle - start > 3 * ROUND_CYCLES) fail("reset_wires: the DUT's round reached no PRBS step");
      @(posedge tx_fwd_clk[0]);
    end
    expect_reset_wires(passed, "retrain from the active state");

    note("retrain in the DUT's PRBS step");
    passed = reset_wires_passed();
    announce_channel_reset();
    reg_write(REG_CTRL, CTRL_LINK_ENABLE | CTRL_RETRAIN);
    wait_link_up(12000, "retrain in the PRBS step");
    expect_reset_wires(passed, "retrain in the PRBS step");

    note("core reset");
    wait_cycles(100);
    passed = reset_wires_passed();
    core_reset_pulse();
    wait_reset_shown("core reset");
    wait_link_up(12000, "core reset");
    expect_reset_wires(passed, "core reset");
  endtask

  task automatic test_reset_wires();
    int passed;
    passed = reset_wires_passed();
    start_up(0);
    expect_reset_wires(passed, "power-up reset");
    reset_wires_steps();
    finish_run();
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    case (test_name)
      "wander": begin
        for (int channel = 0; channel < 4; channel++) begin
          u_partner.launch_offset_ps[channel] = 470;
          u_partner.wander_ps[channel] = 420;
        end
      end
      default: begin
      end
    endcase
    case (test_name)
      "workload": test_workload();
      "crc_errors": test_crc_errors();
      "sparing": test_sparing();
      "stuck_after_training": test_stuck_after_training();
      "deskew": test_deskew();
      "sleep_wake": test_sleep_wake();
      "wander": test_wander();
      "core_reset": test_core_reset();
      "ahb_reset": test_ahb_reset();
      "backpressure": test_backpressure();
      "partner_reset": test_partner_reset();
      "fifo_range": test_fifo_range();
      "core_reset_settings": test_core_reset_settings();
      "ahb_reset_status": test_ahb_reset_status();
      "wake_order": test_wake_order();
      "wake_aligned_flag": test_wake_aligned_flag();
      "sleep_given_up": test_sleep_given_up();
      "sleep_collision": test_sleep_collision();
      "clock_stall": test_clock_stall();
      "sleep_retrain": test_sleep_retrain();
      "partner_restart": test_partner_restart();
      "failed_channel": test_failed_channel();
      "all_channels_failed": test_all_channels_failed();
      "reset_wires": test_reset_wires();
      "align_wait_reset": test_align_wait_reset();
      "align_wait_retrain": test_align_wait_retrain();
      "restart_sweep": test_restart_sweep();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  end

endmodule
