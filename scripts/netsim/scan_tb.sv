// Scan shift check

`timescale 1ns/1ps

module netsim_scan_tb;

  reg scan_clock = 1'b0;
  reg [31:0] scan_in_bits = 32'd0;
  wire [31:0] scan_out_bits;

  // chain table and the netlist under test, written for each netlist
  `include "scan_setup.svh"

  localparam integer TOTAL_CYCLES = LONGEST + CHECK_CYCLES;

  reg [31:0] history [0:TOTAL_CYCLES - 1];
  integer checked [0:31];
  integer mismatches [0:31];
  integer unknown [0:31];
  integer first_bad [0:31];
  integer seed = 1;
  integer cycle;
  integer chain;
  integer port;
  integer failures;
  reg expected;
  reg observed;

  initial forever #5.0 scan_clock = ~scan_clock;

  initial begin
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      checked[chain] = 0;
      mismatches[chain] = 0;
      unknown[chain] = 0;
      first_bad[chain] = -1;
    end
    $display("scan shift: %0d chains, longest %0d flops, %0d shift cycles", CHAINS, LONGEST, TOTAL_CYCLES);

    // Compare scan_out before each rising edge with the bit shifted in
    // length edges earlier, then drive the next bit.
    for (cycle = 0; cycle < TOTAL_CYCLES; cycle = cycle + 1) begin
      @(negedge scan_clock);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        port = chain_port(chain);
        if (cycle >= chain_length(chain) && cycle - chain_length(chain) < CHECK_CYCLES) begin
          expected = history[cycle - chain_length(chain)][port] ^ chain_inverting(chain);
          observed = scan_out_bits[port];
          checked[chain] = checked[chain] + 1;
          if (observed !== expected) begin
            mismatches[chain] = mismatches[chain] + 1;
            if (observed !== 1'b0 && observed !== 1'b1) unknown[chain] = unknown[chain] + 1;
            if (first_bad[chain] < 0) first_bad[chain] = cycle;
          end
        end
      end
      history[cycle] = $random(seed);
      scan_in_bits = history[cycle];
      if (cycle % 1000 == 0) $display("scan shift: cycle %0d", cycle);
    end

    failures = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (mismatches[chain] != 0 || checked[chain] != CHECK_CYCLES) begin
        failures = failures + 1;
        $display("scan shift: FAIL chain %0d (%0d flops): %0d of %0d bits wrong, %0d unknown, first in cycle %0d",
                 chain_port(chain), chain_length(chain), mismatches[chain], checked[chain], unknown[chain],
                 first_bad[chain]);
      end else if (chain_inverting(chain)) begin
        $display("scan shift: chain %0d, %0d flops, %0d bits as shifted in, inverted", chain_port(chain),
                 chain_length(chain), checked[chain]);
      end else begin
        $display("scan shift: chain %0d, %0d flops, %0d bits as shifted in", chain_port(chain), chain_length(chain),
                 checked[chain]);
      end
    end
    if (failures == 0) begin
      $display("scan shift: PASS");
    end else begin
      $display("scan shift: FAIL %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
