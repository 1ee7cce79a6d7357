// Mesh router model at one block's flit ports

module rtm_tb_router #(
  parameter int    DIRECTION = 0,
  parameter string NAME = "router"
) (
  input  logic         clock,
  input  logic         reset_n,
  output logic [479:0] flit_in_data,
  output logic         flit_in_valid,
  input  logic         flit_in_credit,
  input  logic [479:0] flit_out_data,
  input  logic         flit_out_valid,
  output logic         flit_out_credit
);

  import rtm_tb_pkg::*;

  // traffic settings
  int send_percent = 0;
  int owned_credits = 16;
  int credit_delay_min = 1;
  int credit_delay_max = 8;
  bit hold_credits = 0;
  int stall_percent = 0;

  // state, cleared with the block's core reset
  int cycle = -1;
  int credits = 0;
  int credit_pulses = 0;
  int block_credits = 0;
  int initial_left = 0;
  longint return_at[$];

  // totals over the run
  longint now = 0;
  int next_index = 0;
  int sent = 0;
  int received = 0;
  longint last_receive = 0;
  int burst_left = 0;
  int first_flit_cycle = -1;
  int first_credit_cycle = -1;

  initial begin
    flit_in_valid = 1'b0;
    flit_in_data = '0;
    flit_out_credit = 1'b0;
  end

  // Send a burst of exactly this many flits, one per cycle while credits last.
  task automatic send_burst(int flits);
    burst_left = flits;
  endtask

  function automatic bit idle();
    return burst_left == 0 && !flit_in_valid;
  endfunction

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      cycle = -1;
      credits = 0;
      credit_pulses = 0;
      block_credits = 0;
      initial_left = owned_credits;
      return_at.delete();
      first_flit_cycle = -1;
      first_credit_cycle = -1;
      flit_in_valid <= 1'b0;
      flit_out_credit <= 1'b0;
    end else begin
      cycle++;
      now++;

      // take flit_in credits, none up to cycle 3 and one in every cycle from 4 to 131
      if (flit_in_credit) begin
        if (cycle < 4) begin
          fail($sformatf("%s: flit_in_credit in cycle %0d after reset", NAME, cycle));
        end
        credits++;
        credit_pulses++;
        if (credits > QUEUE_ENTRIES) begin
          fail($sformatf("%s: router holds %0d flit_in credits", NAME, credits));
        end
      end else if (cycle >= 4 && cycle <= 131) begin
        fail($sformatf("%s: no flit_in_credit in cycle %0d after reset", NAME, cycle));
      end

      // flits delivered at flit_out, checked against the credits the block held
      if (flit_out_valid) begin
        if (block_credits == 0) begin
          fail($sformatf("%s: flit_out_valid in cycle %0d without a credit", NAME, cycle));
        end
        block_credits--;
        received++;
        last_receive = now;
        return_at.push_back(now + longint'($urandom_range(credit_delay_max, credit_delay_min)));
      end
      if (flit_out_credit) begin
        block_credits++;
        if (first_credit_cycle < 0) begin
          first_credit_cycle = cycle;
        end
      end
      if (flit_in_valid && first_flit_cycle < 0) begin
        first_flit_cycle = cycle;
      end

      // present a flit while a credit is held, never before cycle 5
      if (cycle >= 4 && credits > 0 && (burst_left > 0 || (send_percent > 0 && $urandom_range(99) < send_percent))) begin
        flit_in_valid <= 1'b1;
        flit_in_data <= make_payload(DIRECTION, next_index);
        next_index++;
        sent++;
        credits--;
        if (burst_left > 0) begin
          burst_left--;
        end
      end else begin
        flit_in_valid <= 1'b0;
      end

      // return flit_out credits, never in cycles 0 to 2
      flit_out_credit <= 1'b0;
      if (cycle >= 2) begin
        if (initial_left > 0) begin
          flit_out_credit <= 1'b1;
          initial_left--;
        end else if (!hold_credits && return_at.size() > 0 && return_at[0] <= now
                     && !(stall_percent > 0 && $urandom_range(99) < stall_percent)) begin
          flit_out_credit <= 1'b1;
          void'(return_at.pop_front());
        end
      end
    end
  end

endmodule
