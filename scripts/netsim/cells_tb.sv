// Sequential cell model check

`timescale 1ns/1ps

module netsim_cells_tb;

  reg clock = 1'b0;
  reg data = 1'b0;
  reg scan_data = 1'b0;
  reg scan_enable = 1'b0;
  reg gate_enable = 1'b0;
  reg test_enable = 1'b0;
  wire flop_qn;
  wire scan_qn;
  wire latch_q;
  wire gated_clock;
  integer failures = 0;
  integer gated_edges = 0;

  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clock), .D(data), .QN(flop_qn));
  SDFHx1_ASAP7_75t_R u_scan (.CLK(clock), .D(data), .SE(scan_enable), .SI(scan_data), .QN(scan_qn));
  DLLx1_ASAP7_75t_R u_latch (.CLK(clock), .D(data), .Q(latch_q));
  ICGx4_ASAP7_75t_R u_gate (.CLK(clock), .ENA(gate_enable), .SE(test_enable), .GCLK(gated_clock));

  always @(posedge gated_clock) gated_edges = gated_edges + 1;

  task check(input actual, input wanted, input [8*40-1:0] what);
    begin
      if (actual !== wanted) begin
        failures = failures + 1;
        $display("cell check: FAIL %0s is %b, expected %b", what, actual, wanted);
      end
    end
  endtask

  task pulse;
    begin
      #1 clock = 1'b1;
      #1 clock = 1'b0;
    end
  endtask

  initial begin
    // Flops must start unknown and stay so until a clock edge loads them.
    #1;
    check(flop_qn, 1'bx, "DFFHQN before the first edge");
    check(scan_qn, 1'bx, "SDFH before the first edge");
    data = 1'bx;
    pulse;
    check(flop_qn, 1'bx, "DFFHQN after loading X");
    data = 1'b1;
    pulse;
    check(flop_qn, 1'b0, "DFFHQN QN after D = 1");
    check(scan_qn, 1'b0, "SDFH QN after D = 1");

    // scan path: SE selects SI, with D unknown
    data = 1'bx;
    scan_enable = 1'b1;
    scan_data = 1'b0;
    pulse;
    check(scan_qn, 1'b1, "SDFH QN after SI = 0 with D unknown");
    scan_data = 1'b1;
    pulse;
    check(scan_qn, 1'b0, "SDFH QN after SI = 1 with D unknown");
    scan_enable = 1'b0;
    data = 1'b0;
    scan_data = 1'bx;
    pulse;
    check(scan_qn, 1'b1, "SDFH QN after D = 0 with SI unknown");

    // The lock-up latch is open while CLK is low and holds while it is high.
    data = 1'b1;
    #0.1 check(latch_q, 1'b1, "DLL Q open while CLK is low");
    clock = 1'b1;
    #0.1 data = 1'b0;
    #0.1 check(latch_q, 1'b1, "DLL Q held while CLK is high");
    clock = 1'b0;
    #0.1 check(latch_q, 1'b0, "DLL Q after CLK falls");

    // clock gate: closed, opened by ENA, by SE, and no glitch from a change
    // of ENA while CLK is high
    gate_enable = 1'b0;
    #1;
    gated_edges = 0;
    pulse;
    check(gated_edges == 0, 1'b1, "ICG closed with ENA = 0");
    gate_enable = 1'b1;
    pulse;
    pulse;
    check(gated_edges == 2, 1'b1, "ICG open with ENA = 1");
    gate_enable = 1'b0;
    test_enable = 1'b1;
    pulse;
    check(gated_edges == 3, 1'b1, "ICG open with SE = 1");
    test_enable = 1'b0;
    #1 clock = 1'b1;
    #0.2 gate_enable = 1'b1;
    #0.2 check(gated_clock, 1'b0, "ICG output while ENA rises with CLK high");
    #0.6 clock = 1'b0;
    pulse;
    check(gated_edges == 4, 1'b1, "ICG open on the edge after ENA rose");

    if (failures == 0) begin
      $display("cell check: PASS");
    end else begin
      $display("cell check: FAIL %0d checks", failures);
    end
    $finish;
  end

endmodule
