// Reset check of the top netlist

`timescale 1ns/1ps

module netsim_reset_tb;

  localparam int CORE_PERIOD_PS = 941;
  localparam int CORE_RESET_CYCLES = 20;
  localparam int FABRIC_RESET_CYCLES = 10;
  localparam int CHECK_CYCLES = 300;
  localparam int REPORT_LIMIT = 20;

  reg core_clk = 1'b0;
  reg fabric_clk = 1'b0;
  reg scan_clk = 1'b0;
  reg [3:0] rx_fwd_clk = 4'b0000;
  reg core_rst_n = 1'b0;
  reg ahb_hresetn = 1'b0;

  wire flit_in_credit;
  wire [479:0] flit_out_data;
  wire flit_out_valid;
  wire [135:0] stitch_tx0_data, stitch_tx1_data, stitch_tx2_data, stitch_tx3_data;
  wire [3:0] tx_fwd_clk;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;
  wire ahb_irq;
  wire [19:0] scan_out;

  rtm_top dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .flit_in_data    (480'd0),
    .flit_in_valid   (1'b0),
    .flit_in_credit  (flit_in_credit),
    .flit_out_data   (flit_out_data),
    .flit_out_valid  (flit_out_valid),
    .flit_out_credit (1'b0),
    .stitch_tx0_data (stitch_tx0_data),
    .stitch_tx1_data (stitch_tx1_data),
    .stitch_tx2_data (stitch_tx2_data),
    .stitch_tx3_data (stitch_tx3_data),
    .tx_fwd_clk      (tx_fwd_clk),
    .stitch_rx0_data (136'd0),
    .stitch_rx1_data (136'd0),
    .stitch_rx2_data (136'd0),
    .stitch_rx3_data (136'd0),
    .rx_fwd_clk      (rx_fwd_clk),
    .fabric_clk      (fabric_clk),
    .ahb_hresetn     (ahb_hresetn),
    .ahb_hsel        (1'b0),
    .ahb_haddr       (12'd0),
    .ahb_htrans      (2'b00),
    .ahb_hwrite      (1'b0),
    .ahb_hsize       (3'b010),
    .ahb_hready      (1'b1),
    .ahb_hwdata      (32'd0),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_irq         (ahb_irq),
    .scan_clk        (scan_clk),
    .scan_en         (1'b0),
    .scan_mode       (1'b0),
    .scan_in         (20'd0),
    .scan_out        (scan_out)
  );

  // clocks
  initial forever begin
    #(CORE_PERIOD_PS / 2 / 1000.0) core_clk = 1'b1;
    #((CORE_PERIOD_PS - CORE_PERIOD_PS / 2) / 1000.0) core_clk = 1'b0;
  end

  initial forever #1.0 fabric_clk = ~fabric_clk;
  initial forever #5.0 scan_clk = ~scan_clk;

  // partner clocks at the core period, each channel with its own phase
  genvar channel;
  generate
    for (channel = 0; channel < 4; channel = channel + 1) begin : g_partner_clock
      initial begin
        #(0.12 + 0.23 * channel);
        forever begin
          rx_fwd_clk[channel] = 1'b1;
          #((CORE_PERIOD_PS - CORE_PERIOD_PS / 2) / 1000.0) rx_fwd_clk[channel] = 1'b0;
          #(CORE_PERIOD_PS / 2 / 1000.0);
        end
      end
    end
  endgenerate

  // resets, released between edges
  integer core_cycle = -1;
  integer fabric_cycle = -1;

  initial begin
    $display("reset check: core reset %0d cycles, AHB reset %0d fabric cycles", CORE_RESET_CYCLES, FABRIC_RESET_CYCLES);
    repeat (FABRIC_RESET_CYCLES) @(negedge fabric_clk);
    ahb_hresetn = 1'b1;
    $display("reset check: ahb_hresetn released at %0t", $time);
  end

  initial begin
    repeat (CORE_RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    $display("reset check: core_rst_n released at %0t", $time);
  end

  always @(posedge core_clk) if (core_rst_n) core_cycle = core_cycle + 1;
  always @(posedge fabric_clk) if (ahb_hresetn) fabric_cycle = fabric_cycle + 1;

  // checks, 50 ps after each clock edge
  localparam int SIGNALS = 6;
  reg [8*16-1:0] signal_names [0:SIGNALS - 1];
  integer signal_unknown [0:SIGNALS - 1];
  integer samples = 0;
  integer unknown = 0;
  integer signal;

  initial begin
    signal_names[0] = "flit_in_credit";
    signal_names[1] = "flit_out_valid";
    signal_names[2] = "tx_fwd_clk";
    signal_names[3] = "ahb_hreadyout";
    signal_names[4] = "ahb_hresp";
    signal_names[5] = "ahb_irq";
    for (signal = 0; signal < SIGNALS; signal = signal + 1) signal_unknown[signal] = 0;
  end

  task report_unknown(input integer index, input integer cycle);
    begin
      unknown = unknown + 1;
      signal_unknown[index] = signal_unknown[index] + 1;
      if (unknown <= REPORT_LIMIT) begin
        $display("reset check: %0s unknown at %0t (cycle %0d)", signal_names[index], $time, cycle);
      end
    end
  endtask

  always @(core_clk) begin
    if (core_cycle >= 0) begin
      #0.05;
      samples = samples + 1;
      if ($isunknown(flit_in_credit)) report_unknown(0, core_cycle);
      if ($isunknown(flit_out_valid)) report_unknown(1, core_cycle);
      if ($isunknown(tx_fwd_clk)) report_unknown(2, core_cycle);
    end
  end

  always @(fabric_clk) begin
    if (fabric_cycle >= 0) begin
      #0.05;
      samples = samples + 1;
      if ($isunknown(ahb_hreadyout)) report_unknown(3, fabric_cycle);
      if ($isunknown(ahb_hresp)) report_unknown(4, fabric_cycle);
      if ($isunknown(ahb_irq)) report_unknown(5, fabric_cycle);
    end
  end

  // Count the unknown bits of a bus.
  function integer unknown_bits(input [479:0] value, input integer width);
    integer bit_index;
    begin
      unknown_bits = 0;
      for (bit_index = 0; bit_index < width; bit_index = bit_index + 1) begin
        if (value[bit_index] === 1'bx || value[bit_index] === 1'bz) unknown_bits = unknown_bits + 1;
      end
    end
  endfunction

  // end of run, with the excluded buses for the record
  reg [3:0] tx_fwd_clk_seen_high = 4'b0000;

  generate
    for (channel = 0; channel < 4; channel = channel + 1) begin : g_forwarded_clock
      always @(posedge tx_fwd_clk[channel]) if (core_cycle >= 0) tx_fwd_clk_seen_high[channel] = 1'b1;
    end
  endgenerate

  initial begin
    wait (core_cycle == CHECK_CYCLES);
    #0.2;
    $display("reset check: not checked, unknown bits at the end: flit_out_data %0d, ahb_hrdata %0d, stitch_tx %0d %0d %0d %0d, scan_out %0d",
             unknown_bits(flit_out_data, 480), unknown_bits({448'd0, ahb_hrdata}, 32),
             unknown_bits({344'd0, stitch_tx0_data}, 136), unknown_bits({344'd0, stitch_tx1_data}, 136),
             unknown_bits({344'd0, stitch_tx2_data}, 136), unknown_bits({344'd0, stitch_tx3_data}, 136),
             unknown_bits({460'd0, scan_out}, 20));
    $display("reset check: %0d core cycles and %0d fabric cycles after release, %0d samples, %0d unknown",
             core_cycle, fabric_cycle, samples, unknown);
    for (signal = 0; signal < SIGNALS; signal = signal + 1) begin
      if (signal_unknown[signal] != 0) begin
        $display("reset check: %0s unknown in %0d samples", signal_names[signal], signal_unknown[signal]);
      end
    end
    if (tx_fwd_clk_seen_high != 4'b1111) begin
      $display("reset check: FAIL tx_fwd_clk rose after reset only on channels %b", tx_fwd_clk_seen_high);
    end else if (unknown != 0) begin
      $display("reset check: FAIL %0d unknown control output samples", unknown);
    end else begin
      $display("reset check: PASS");
    end
    $finish;
  end

endmodule
