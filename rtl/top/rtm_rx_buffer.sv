// RX buffer and flit_out register

module rtm_rx_buffer
  import rtm_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic acc_valid,
  input logic [PAYLOAD_BITS-1:0] acc_data,
  input logic [7:0] out_credit_count,
  input logic rx_deliv_load,
  input logic [6:0] rx_deliv_value,
  output logic flit_out_take,
  output logic flit_out_valid,
  output logic [PAYLOAD_BITS-1:0] flit_out_data,
  output logic [6:0] rx_deliv_num,
  output logic [6:0] rx_buffer_count
);

  localparam int MACROS = 8;
  localparam int WORD_BITS = 64;

  // FIFO pointers, one bit wider than the address
  logic [6:0] write_pointer;
  logic [6:0] read_pointer;
  logic stored;

  assign stored = write_pointer != read_pointer;

  // The credit count does not yet include a take in this cycle, so a
  // launch now needs a second credit when the flit_out register also loads.
  logic credit_free;
  logic read_launch;
  logic bypass_launch;
  logic store;

  assign credit_free = out_credit_count > 8'd1 || (out_credit_count == 8'd1 && !flit_out_take);
  assign read_launch = stored && credit_free;
  assign bypass_launch = !stored && acc_valid && credit_free;
  assign store = acc_valid && !bypass_launch;

  // SRAM macros
  logic [MACROS*WORD_BITS-1:0] write_word;
  // The top half of macro 7 holds no payload and its read data is not used.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [MACROS*WORD_BITS-1:0] read_word;
  /* verilator lint_on UNUSEDSIGNAL */

  assign write_word = {{(MACROS * WORD_BITS - PAYLOAD_BITS){1'b0}}, acc_data};

  for (genvar k = 0; k < MACROS; k++) begin : g_sram
    rtm_sram_64x64 u_sram (
      .clk(clk),
      .write_enable(store),
      .write_address(write_pointer[5:0]),
      .write_data(write_word[WORD_BITS*k +: WORD_BITS]),
      .read_enable(read_launch),
      .read_address(read_pointer[5:0]),
      .read_data(read_word[WORD_BITS*k +: WORD_BITS])
    );
  end

  // advance pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (store) begin
        write_pointer <= write_pointer + 7'd1;
      end
      if (read_launch) begin
        read_pointer <= read_pointer + 7'd1;
      end
    end
  end

  // launch stage
  logic launched;
  logic launched_from_sram;
  logic [PAYLOAD_BITS-1:0] bypass_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launched <= 1'b0;
      launched_from_sram <= 1'b0;
    end else begin
      launched <= read_launch || bypass_launch;
      launched_from_sram <= read_launch;
    end
  end

  // Bypass storage is read only after a bypass launch, so it has no reset.
  always_ff @(posedge clk) begin
    if (bypass_launch) begin
      bypass_data <= acc_data;
    end
  end

  assign flit_out_take = launched;

  // flit_out register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flit_out_valid <= 1'b0;
    end else begin
      flit_out_valid <= launched;
    end
  end

  // Data is qualified by flit_out_valid, so it has no reset.
  always_ff @(posedge clk) begin
    if (launched) begin
      flit_out_data <= launched_from_sram ? read_word[PAYLOAD_BITS-1:0] : bypass_data;
    end
  end

  // Count every accepted flit until it is delivered, including one in the
  // launch stage, so that D + count stays at E - 1.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_buffer_count <= '0;
    end else if (acc_valid && !flit_out_take) begin
      rx_buffer_count <= rx_buffer_count + 7'd1;
    end else if (!acc_valid && flit_out_take) begin
      rx_buffer_count <= rx_buffer_count - 7'd1;
    end
  end

  // Delivery number D. A take in the cycle of a load counts on top of the
  // loaded value, because training derives the value from this cycle's count.
  logic [6:0] deliv_base;

  assign deliv_base = rx_deliv_load ? rx_deliv_value : rx_deliv_num;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_deliv_num <= '1;
    end else begin
      rx_deliv_num <= deliv_base + 7'(flit_out_take);
    end
  end

endmodule
