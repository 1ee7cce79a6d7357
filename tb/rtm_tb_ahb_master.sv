// AHB-Lite master

module rtm_tb_ahb_master (
  input  logic        clock,
  output logic        hresetn,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic        hready,
  input  logic [31:0] hrdata,
  input  logic        hresp
);

  import rtm_tb_pkg::*;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  int transfers = 0;
  int wait_states = 0;

  initial begin
    hresetn = 1'b0;
    hsel = 1'b0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = 3'b010;
    hwdata = '0;
  end

  // The master drives and samples on the falling edge. The slave's flip-flops
  // sit behind the fabric clock mux, so signals driven on the rising edge of
  // the port clock would race with them in a zero-delay simulation.

  // drive an address phase for the next rising edge
  task automatic address_phase(logic [11:0] address, logic write);
    hsel = 1'b1;
    haddr = address;
    htrans = NONSEQ;
    hwrite = write;
    hsize = 3'b010;
  endtask

  // wait for the edge that ends the address phase, then run the data phase
  task automatic finish_transfer(logic write, logic [31:0] write_data, output logic [31:0] read_data);
    while (!hready) begin
      wait_states++;
      @(negedge clock);
    end
    @(negedge clock);
    hsel = 1'b0;
    htrans = IDLE;
    hwrite = 1'b0;
    if (write) begin
      hwdata = write_data;
    end
    while (!hready) begin
      wait_states++;
      @(negedge clock);
    end
    read_data = hrdata;
    transfers++;
  endtask

  task automatic write(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    @(negedge clock);
    address_phase(address, 1'b1);
    finish_transfer(1'b1, data, unused);
  endtask

  task automatic read(logic [11:0] address, output logic [31:0] data);
    @(negedge clock);
    address_phase(address, 1'b0);
    finish_transfer(1'b0, '0, data);
  endtask

  // Assert the reset between edges, as an asynchronous reset arrives.
  task automatic reset_assert();
    @(posedge clock);
    #0.3;
    hresetn = 1'b0;
  endtask

  // Release the reset between edges, so that the slave first samples it high at the next one.
  task automatic reset_release(int cycles);
    repeat (cycles) @(negedge clock);
    hresetn = 1'b1;
  endtask

  // Release the reset and put a write's address phase before the same edge, so that the
  // slave samples both at its first edge out of reset.
  task automatic reset_release_with_write(int cycles, logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    repeat (cycles) @(negedge clock);
    hresetn = 1'b1;
    address_phase(address, 1'b1);
    finish_transfer(1'b1, data, unused);
  endtask

  // A write presented while the reset is held, which must not be taken.
  task automatic write_in_reset(logic [11:0] address, logic [31:0] data);
    @(negedge clock);
    address_phase(address, 1'b1);
    @(negedge clock);
    hsel = 1'b0;
    htrans = IDLE;
    hwdata = data;
    @(negedge clock);
  endtask

  // Write, then assert the reset one cycle after the data phase, while the settings
  // handshake is still on its way to the core domain.
  task automatic write_then_reset(logic [11:0] address, logic [31:0] data);
    write(address, data);
    @(posedge clock);
    #0.3;
    hresetn = 1'b0;
  endtask

  // Release the reset with two reads back to back, whose address phases the slave
  // samples at its first and second edges out of reset.
  task automatic reset_release_with_reads(int cycles, logic [11:0] address, output logic [31:0] first,
                                          output logic [31:0] second);
    repeat (cycles) @(negedge clock);
    hresetn = 1'b1;
    address_phase(address, 1'b0);
    @(negedge clock);
    first = hrdata;
    @(negedge clock);
    second = hrdata;
    hsel = 1'b0;
    htrans = IDLE;
    transfers += 2;
  endtask

endmodule
