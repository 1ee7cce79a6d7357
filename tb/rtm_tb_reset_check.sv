// Output values after reset

module rtm_tb_reset_check (
  input logic        core_clk,
  input logic        core_rst_n,
  input logic        fabric_clk,
  input logic        ahb_hresetn,
  input logic        flit_in_credit,
  input logic        flit_out_valid,
  input logic [3:0]  tx_fwd_clk,
  input logic        ahb_hreadyout,
  input logic        ahb_hresp,
  input logic        ahb_irq
);

  import rtm_tb_pkg::*;

  int core_cycle = -1;
  int fabric_cycle = -1;
  int fabric_reset_cycles = 0;
  int checks = 0;

  // check core outputs once the reset has been sampled
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_cycle = -1;
    end else begin
      core_cycle++;
      if ($isunknown({flit_in_credit, flit_out_valid, tx_fwd_clk})) begin
        fail($sformatf("core output unknown in cycle %0d after reset", core_cycle));
      end
      if (core_cycle <= 3 && (flit_in_credit || flit_out_valid)) begin
        fail($sformatf("flit_in_credit or flit_out_valid high in cycle %0d after reset", core_cycle));
      end
      checks++;
    end
  end

  // check HREADYOUT in reset, OKAY responses and no early interrupt
  always @(posedge fabric_clk) begin
    if (!ahb_hresetn) begin
      fabric_reset_cycles++;
      fabric_cycle = -1;
      if (fabric_reset_cycles > 1 && ahb_hreadyout !== 1'b1) begin
        fail("ahb_hreadyout is not high during the AHB reset");
      end
    end else begin
      fabric_reset_cycles = 0;
      fabric_cycle++;
      if ($isunknown({ahb_hreadyout, ahb_hresp, ahb_irq})) begin
        fail($sformatf("AHB output unknown in cycle %0d after reset", fabric_cycle));
      end
      if (ahb_hresp !== 1'b0) begin
        fail("ahb_hresp is not OKAY");
      end
      if (fabric_cycle <= 1 && ahb_irq !== 1'b0) begin
        fail("ahb_irq is high right after the AHB reset");
      end
      checks++;
    end
  end

endmodule
