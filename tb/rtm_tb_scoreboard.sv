// Flit scoreboard for one direction

module rtm_tb_scoreboard #(
  parameter int    DIRECTION = 0,
  parameter string NAME = "scoreboard"
) (
  input logic         send_clock,
  input logic         sender_reset_n,
  input logic         send_valid,
  input logic [479:0] send_data,
  input logic         send_credit,
  input logic         receive_clock,
  input logic         receiver_reset_n,
  input logic         receive_valid,
  input logic [479:0] receive_data
);

  import rtm_tb_pkg::*;

  // sender side
  int sent = 0;
  int epoch = 0;
  int epoch_of [int];
  int first_of_epoch [int];
  int epoch_base = 0;
  int credit_pulses = 0;
  bit reset_since_send = 0;

  // receiver side
  int next_expected = 0;
  int received = 0;
  int lost = 0;
  int redelivered = 0;
  bit redelivery_allowed = 0;
  int redelivery_floor = 0;

  initial begin
    first_of_epoch[0] = 0;
  end

  function automatic bit drained();
    return next_expected == sent;
  endfunction

  // The sender's oldest undelivered flit, from the queue entries it has freed.
  function automatic int oldest_undelivered();
    return epoch_base + ((credit_pulses > QUEUE_ENTRIES) ? credit_pulses - QUEUE_ENTRIES : 0);
  endfunction

  // A sender reset loses the flits still in its queue, and the next flit starts a new epoch.
  always @(negedge sender_reset_n) begin
    epoch++;
    first_of_epoch[epoch] = sent;
    epoch_base = sent;
    credit_pulses = 0;
    reset_since_send = 1;
  end

  // A receiver reset also resets its router, so flits that it had taken may come again.
  always @(negedge receiver_reset_n) begin
    redelivery_allowed = 1;
    redelivery_floor = oldest_undelivered();
  end

  always @(posedge send_clock) begin
    int index;
    if (sender_reset_n) begin
      if (send_credit) begin
        credit_pulses++;
      end
      if (send_valid) begin
        index = payload_index(send_data);

        // A flit on the port when the reset hit was never taken and belongs to the old epoch.
        if (reset_since_send && index > sent) begin
          for (int skipped = sent; skipped < index; skipped++) begin
            epoch_of[skipped] = epoch - 1;
          end
          first_of_epoch[epoch] = index;
          epoch_base = index;
          sent = index;
        end
        if (!payload_tagged(send_data, DIRECTION) || index != sent) begin
          fail($sformatf("%s: router presented flit %0d out of order (expected %0d)", NAME, index, sent));
        end
        epoch_of[index] = epoch;
        sent++;
        reset_since_send = 0;
      end
    end
  end

  always @(posedge receive_clock) begin
    int index;
    logic [479:0] expected;
    if (receiver_reset_n && receive_valid) begin
      index = payload_index(receive_data);
      if (!payload_tagged(receive_data, DIRECTION) || index < 0 || index >= sent) begin
        fail($sformatf("%s: delivered flit carries no tag of a flit sent in this direction (index %0d)", NAME, index));
      end
      expected = make_payload(DIRECTION, index);
      if (receive_data != expected) begin
        fail($sformatf("%s: flit %0d delivered with %0d payload bits wrong", NAME, index, $countones(receive_data ^ expected)));
      end

      if (index < next_expected) begin
        if (!redelivery_allowed || index < redelivery_floor) begin
          fail($sformatf("%s: flit %0d delivered again or out of order (expected %0d)", NAME, index, next_expected));
        end
        redelivered += next_expected - index;
        note($sformatf("%s: delivery restarts at flit %0d after the receiving side's reset (%0d again)",
                       NAME, index, next_expected - index));
      end else if (index > next_expected) begin
        if (epoch_of[index] <= epoch_of[next_expected] || first_of_epoch[epoch_of[index]] != index) begin
          fail($sformatf("%s: flit %0d delivered, %0d expected: %0d flits missing", NAME, index, next_expected, index - next_expected));
        end
        lost += index - next_expected;
        note($sformatf("%s: flits %0d to %0d were lost with the sender's reset", NAME, next_expected, index - 1));
      end
      next_expected = index + 1;
      redelivery_allowed = 0;
      received++;
    end
  end

endmodule
