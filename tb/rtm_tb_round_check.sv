// Training round checker for one DUT TX channel

module rtm_tb_round_check #(
  parameter int CHANNEL = 0
) (
  input logic         clock,
  input logic         core_rst_n,
  input logic [135:0] wires
);

  import rtm_pkg::*;
  import rtm_tb_pkg::*;

  bit synced = 0;
  int position = 0;
  int ones_run = 0;
  int zeros_run = 0;
  int since_restart = -1;
  logic [30:0] prbs_previous;
  int prbs_started = 0;
  int prbs_done = 0;
  bit prbs_clean;

  // frame being received and the last complete one
  logic frame_valid, frame_have;
  logic [135:0] frame_mask;
  logic last_valid = 0;
  logic last_have = 0;
  logic [135:0] last_mask = '0;

  function automatic string where_text();
    return $sformatf("DUT TX channel %0d round position %0d", CHANNEL, position);
  endfunction

  // A round is cut by a channel reset, which puts zeros on every wire, by a core reset,
  // or by the end of the exchange, once a whole lane map step with valid and have_yours
  // has been sent. A channel reset that falls where the round has zeros anyway shows
  // only as a marker after 8 or more zeros, which must then be the first of a new round.
  function automatic void mismatch(string what);
    if (wires == '0 || (last_valid && last_have)) begin
      synced = 0;
    end else if (wires == '1 && zeros_run >= 8) begin
      synced = 0;
      since_restart = 0;
    end else begin
      fail($sformatf("round check: %s: %s", where_text(), what));
    end
  endfunction

  // check one broadcast cycle and return its bit
  function automatic logic broadcast_bit();
    if (wires != '0 && wires != '1) begin
      mismatch($sformatf("broadcast wires differ (%0d ones)", count_ones(wires)));
      return 1'b0;
    end
    return wires[0];
  endfunction

  always @(posedge clock) begin
    logic [135:0] expected;
    logic value;
    int map_cycle;

    // Follow the round, or find it by its start step, the only run of 16 ones. The wires
    // before the first marker of a training are not specified.
    if (!core_rst_n) begin
      synced = 0;
      since_restart = -1;
    end
    if (since_restart >= 0) begin
      since_restart++;
      if (since_restart > PRBS_STEP) begin
        fail($sformatf("round check: DUT TX channel %0d: no start step ended %0d cycles after a marker that cut a round",
                       CHANNEL, PRBS_STEP - 1));
      end
    end
    if (synced) begin
      position++;
      if (position == ROUND_CYCLES) begin
        last_valid = frame_valid;
        last_have = frame_have;
        last_mask = frame_mask;
        position = 0;
        if (wires != '1) begin
          synced = 0;
        end
      end
    end else if (ones_run == 16 && wires == '0) begin
      if (since_restart >= 0 && since_restart != PRBS_STEP - 1) begin
        fail($sformatf("round check: DUT TX channel %0d: a start step ended %0d cycles after a marker that cut a round",
                       CHANNEL, since_restart));
      end
      since_restart = -1;
      synced = 1;
      position = PRBS_STEP - 1;
      last_valid = 0;
      last_have = 0;
    end

    if (synced) begin
      map_cycle = position - MAP_STEP;
      if (position >= PRBS_STEP && position < GAP_STEP) begin
        if (position == PRBS_STEP) begin
          prbs_previous = PRBS_SEED;
          prbs_started++;
          prbs_clean = 1;
        end
        expected = prbs_word(prbs_previous);
        prbs_previous = expected[135:105];
        if (wires != expected) begin
          mismatch($sformatf("PRBS cycle %0d differs on %0d wires", position - PRBS_STEP, count_ones(wires ^ expected)));
          prbs_clean = 0;
        end
        if (position == GAP_STEP - 1 && prbs_clean && synced) begin
          prbs_done++;
        end
      end else if (map_cycle >= 13 && map_cycle < 15 + WIRES) begin
        value = broadcast_bit();
        if (map_cycle == 13) begin
          frame_valid = value;
        end else if (map_cycle == 14) begin
          frame_have = value;
        end else begin
          frame_mask[map_cycle-15] = value;
        end
      end else begin
        value = round_bit(position, 1'b0, 1'b0, '0);
        if (wires != {WIRES{value}}) begin
          mismatch($sformatf("expected all wires at %0d, %0d ones", value, count_ones(wires)));
        end
      end
    end

    ones_run = (wires == '1) ? ones_run + 1 : 0;
    zeros_run = (wires == '0) ? zeros_run + 1 : 0;
  end

  // Wires after a reset. From a core reset, or from a channel reset that the bench announces,
  // the wires must stay low until the first marker. The first all-zero word marks the reset,
  // so the bench announces a channel reset only while the DUT sends control flits or PRBS,
  // which never put 0 on every wire. The check is on in every run.
  bit reset_wires_check = 1;
  bit reset_wires_armed = 0;
  bit reset_wires_low = 0;
  int reset_wires_passed = 0;

  function automatic void expect_channel_reset();
    reset_wires_armed = 1;
  endfunction

  always @(posedge clock) begin
    if (reset_wires_check) begin
      if (!core_rst_n) begin
        reset_wires_armed = 1;
      end
      if (reset_wires_low) begin
        if (wires == '1) begin
          reset_wires_low = 0;
          reset_wires_armed = 0;
          reset_wires_passed++;
        end else if (wires != '0) begin
          fail($sformatf("reset wires: DUT TX channel %0d has %0d wires high (low word 0x%08h) before the first marker",
                         CHANNEL, count_ones(wires), wires[31:0]));
        end
      end else if (reset_wires_armed && wires == '0) begin
        reset_wires_low = 1;
      end
    end
  end

endmodule
