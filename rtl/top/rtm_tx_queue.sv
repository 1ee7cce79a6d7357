// TX queue and replay

module rtm_tx_queue (
  input logic clk,
  input logic rst_n,

  // entry from landing and CRC
  input logic land_valid,
  input logic [479:0] entry_payload,
  input logic [15:0] entry_crc,

  // link control
  input logic link_active,
  input logic link_up,
  input logic tx_hold,

  // reports from the partner
  input logic rx_ack_valid,
  input logic rx_ack_recv,
  input logic [6:0] rx_ack_num,

  // slot to the framer
  output logic slot_sram,
  output logic slot_bypass,
  output logic [6:0] slot_number,
  output logic [495:0] bypass_word,
  output logic [495:0] queue_word,
  output logic [6:0] next_number,

  // router credits and status
  output logic flit_in_credit,
  output logic credit_pending,
  output logic tx_idle,
  output logic tx_rewind,
  output logic tx_retrain,
  output logic [15:0] tx_seq_state
);

  import rtm_pkg::*;

  // W, S, A and R + 1, with an eighth bit to tell a full queue from an empty one
  logic [7:0] next_new;
  logic [7:0] next_send;
  logic [7:0] oldest;
  logic [7:0] recv_next;

  logic entry_valid;
  logic [6:0] entry_number;

  logic [7:0] in_flight;
  logic window_open;
  logic queue_waiting;
  logic rewind_now;
  logic send_allowed;
  logic send_sram;
  logic send_bypass;

  logic report_valid;
  logic report_recv;
  logic [6:0] report_next;
  logic target_valid;
  logic target_recv;
  logic [7:0] target;
  logic [7:0] above_oldest;
  logic in_range;
  logic apply;
  logic take_delivery;
  logic advance_recv;
  logic recv_moved;

  logic [6:0] stall_count;
  logic [1:0] rewind_count;
  logic [6:0] freed_count;
  logic [7:0] credit_count;
  logic credit_issue;

  logic [511:0] write_word;

  // Bits [511:496] of a stored word are written as zero and never read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [511:0] read_word;
  /* verilator lint_on UNUSEDSIGNAL */

  // send decision for the slot two edges ahead of the flit register
  assign in_flight = next_send - oldest;
  assign window_open = in_flight < 8'(WINDOW);
  assign queue_waiting = next_send != next_new;
  assign rewind_now = link_active && stall_count == 7'(REWIND_WAIT) && !recv_moved && recv_next != next_send;
  assign send_allowed = link_active && !tx_hold && !link_up && !rewind_now && window_open;
  assign send_sram = send_allowed && queue_waiting;
  assign send_bypass = send_allowed && !queue_waiting && land_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_sram <= 1'b0;
      slot_bypass <= 1'b0;
    end else begin
      slot_sram <= send_sram;
      slot_bypass <= send_bypass;
    end
  end

  // Number and entry address are read only with their valid bits, so they
  // need no reset.
  always_ff @(posedge clk) begin
    slot_number <= next_send[6:0];
    entry_number <= next_new[6:0];
  end

  // number flits at entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_new <= 8'd0;
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= land_valid;
      if (land_valid) begin
        next_new <= next_new + 8'd1;
      end
    end
  end

  // advance, rewind or restart S
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_send <= 8'd0;
    end else if (link_up) begin
      next_send <= oldest;
    end else if (rewind_now) begin
      next_send <= recv_next;
    end else if (send_sram || send_bypass) begin
      next_send <= next_send + 8'd1;
    end
  end

  // register the report where it arrives
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      report_valid <= 1'b0;
      report_recv <= 1'b0;
      report_next <= 7'd0;
    end else begin
      report_valid <= rx_ack_valid;
      report_recv <= rx_ack_recv;
      report_next <= rx_ack_num + 7'd1;
    end
  end

  // Extend the reported number + 1 to eight bits at or above A. A may move
  // on before the next edge, so the range check below is done again against
  // the pointers of that cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      target_valid <= 1'b0;
      target_recv <= 1'b0;
      target <= 8'd0;
    end else begin
      target_valid <= report_valid;
      target_recv <= report_recv;
      target <= {oldest[7] ^ (report_next < oldest[6:0]), report_next};
    end
  end

  // Take a report only when R lies in [A - 1, S - 1], that is R + 1 in
  // [A, S]. Reports are cumulative, so one dropped in a cycle that moves S
  // backwards costs nothing.
  assign above_oldest = target - oldest;
  assign in_range = above_oldest < 8'd128 && 8'(next_send - target) < 8'd128;
  assign apply = target_valid && in_range && !link_up && !rewind_now;
  assign take_delivery = apply && !target_recv;
  assign advance_recv = apply && 8'(recv_next - target) >= 8'd128;

  // A delivered flit was also received, so a delivery report moves R + 1 too.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      oldest <= 8'd0;
      recv_next <= 8'd0;
      freed_count <= 7'd0;
    end else begin
      if (take_delivery) begin
        oldest <= target;
      end
      if (link_up) begin
        recv_next <= oldest;
      end else if (advance_recv) begin
        recv_next <= target;
      end
      freed_count <= take_delivery ? above_oldest[6:0] : 7'd0;
    end
  end

  // Count cycles in which R + 1 stays short of S. A rewind makes them equal,
  // which also keeps two rewinds at least REWIND_WAIT cycles apart. The count
  // clears one edge after R moves, to keep the report check off this path,
  // so no rewind is taken in that cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recv_moved <= 1'b0;
    end else begin
      recv_moved <= advance_recv || link_up;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall_count <= 7'd0;
    end else if (!link_active || rewind_now || recv_moved || recv_next == next_send) begin
      stall_count <= 7'd0;
    end else if (stall_count != 7'(REWIND_WAIT)) begin
      stall_count <= stall_count + 7'd1;
    end
  end

  // count rewinds without progress
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rewind_count <= 2'd0;
      tx_rewind <= 1'b0;
      tx_retrain <= 1'b0;
    end else begin
      if (recv_moved) begin
        rewind_count <= 2'd0;
      end else if (rewind_now) begin
        rewind_count <= rewind_count + 2'd1;
      end
      tx_rewind <= rewind_now;
      tx_retrain <= rewind_now && rewind_count == 2'(REWIND_LIMIT - 1);
    end
  end

  // Return router credits, one per cycle. The count starts at the queue size,
  // so the first pulse leaves at the first edge out of reset.
  assign credit_issue = credit_count != 8'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_count <= 8'd128;
      flit_in_credit <= 1'b0;
    end else begin
      credit_count <= credit_count + {1'b0, freed_count} - {7'd0, credit_issue};
      flit_in_credit <= credit_issue;
    end
  end

  assign credit_pending = credit_issue || freed_count != 7'd0;

  // queue write (T3)
  assign write_word = {16'h0000, entry_crc, entry_payload};

  for (genvar k = 0; k < 8; k++) begin : g_macro
    rtm_sram_128x64 u_sram (
      .clk(clk),
      .write_enable(entry_valid),
      .write_address(entry_number),
      .write_data(write_word[64*k+63:64*k]),
      .read_enable(slot_sram),
      .read_address(slot_number),
      .read_data(read_word[64*k+63:64*k])
    );
  end

  // check that a write and a read never meet on one entry
  // Registers may start in any state, and the reset reaches this unit only
  // after its pipeline, so the check waits until a reset has been seen.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else if (reset_seen && entry_valid && slot_sram) begin
      assert (entry_number != slot_number);
    end
  end

  // The bypass register loads every edge and the framer's select decides
  // whether it is used, so it needs no reset.
  always_ff @(posedge clk) begin
    bypass_word <= {entry_crc, entry_payload};
  end

  assign queue_word = read_word[495:0];

  // status
  assign next_number = next_new[6:0];
  assign tx_idle = oldest == next_new;
  assign tx_seq_state = {1'b0, next_new[6:0], 1'b0, oldest[6:0]};

endmodule
