// Stitch wire fault injector

module rtm_tb_wire_faults (
  input  logic [3:0]   capture_clock,
  input  logic [135:0] clean  [4],
  input  int           round_position [4],
  output logic [135:0] faulty [4],
  output logic [135:0] known_bad [4],
  output logic [135:0] delay_mask [4][8]
);

  import rtm_pkg::*;
  import rtm_tb_pkg::*;

  logic [135:0] stuck_low [4];
  logic [135:0] stuck_high [4];
  logic [135:0] inverted [4];
  logic [135:0] echo [4];
  int burst_position [4];
  logic [135:0] flip [4];
  logic [135:0] history [4][8];
  int flip_request [4];
  int flips_done [4];
  int changes = 0;

  // PRBS step as sent, one word per cycle, and the gap word after it
  logic [135:0] prbs_sent [PRBS_WORDS+1];

  initial begin
    logic [30:0] previous;
    previous = PRBS_SEED;
    for (int word = 0; word < PRBS_WORDS; word++) begin
      prbs_sent[word] = prbs_word(previous);
      previous = prbs_sent[word][135:105];
    end
    prbs_sent[PRBS_WORDS] = '0;

    for (int channel = 0; channel < 4; channel++) begin
      stuck_low[channel] = '0;
      stuck_high[channel] = '0;
      inverted[channel] = '0;
      echo[channel] = '0;
      burst_position[channel] = -1;
      flip[channel] = '0;
      flip_request[channel] = -1;
      flips_done[channel] = 0;
      known_bad[channel] = '0;
      for (int delay = 0; delay < 8; delay++) begin
        delay_mask[channel][delay] = (delay == 0) ? '1 : '0;
        history[channel][delay] = '0;
      end
    end
  end

  // configuration
  task automatic stick(int channel, int wire_index, logic level);
    stuck_low[channel][wire_index] = !level;
    stuck_high[channel][wire_index] = level;
    changes++;
  endtask

  task automatic invert(int channel, int wire_index);
    inverted[channel][wire_index] = 1'b1;
    changes++;
  endtask

  task automatic delay_wire(int channel, int wire_index, int cycles);
    for (int delay = 0; delay < 8; delay++) begin
      delay_mask[channel][delay][wire_index] = (delay == cycles);
    end
    changes++;
  endtask

  // An echo wire carries an extra one in the middle of every marker frame, as crosstalk would.
  task automatic add_echo(int channel, int wire_index);
    echo[channel][wire_index] = 1'b1;
    changes++;
  endtask

  // A burst drives every wire of a channel to 1 in one position of each training round.
  task automatic burst_at(int channel, int position);
    burst_position[channel] = position;
  endtask

  task automatic clear_all();
    for (int channel = 0; channel < 4; channel++) begin
      stuck_low[channel] = '0;
      stuck_high[channel] = '0;
      inverted[channel] = '0;
      echo[channel] = '0;
      burst_position[channel] = -1;
      for (int delay = 0; delay < 8; delay++) begin
        delay_mask[channel][delay] = (delay == 0) ? '1 : '0;
      end
    end
    changes++;
  endtask

  // One flip lasts from a launch edge (falling) to the next, so exactly one capture sees it.
  task automatic flip_wire(int channel, int wire_index);
    flip_request[channel] = wire_index;
  endtask

  function automatic int flip_total();
    return flips_done[0] + flips_done[1] + flips_done[2] + flips_done[3];
  endfunction

  function automatic int wire_delay(int channel, int wire_index);
    for (int delay = 0; delay < 8; delay++) begin
      if (delay_mask[channel][delay][wire_index]) begin
        return delay;
      end
    end
    return 0;
  endfunction

  // wires that pass the sender's bits unchanged
  function automatic logic [135:0] carrying(int channel);
    return ~(stuck_low[channel] | stuck_high[channel] | inverted[channel]);
  endfunction

  // Pick a wire that carries its bits unchanged, at random from the caller's seed, so that a
  // run breaks the same wires every time.
  function automatic int pick_wire(int channel, inout int unsigned seed);
    logic [135:0] free;
    int wire_index;
    free = carrying(channel);
    do begin
      seed ^= seed << 13;
      seed ^= seed >> 17;
      seed ^= seed << 5;
      wire_index = int'(seed % 136);
    end while (!free[wire_index]);
    return wire_index;
  endfunction

  // Delay of the first marker edge that at least 9 wires share. Stuck and inverted wires
  // give no marker edge of their own.
  function automatic int lock_delay(int channel);
    logic [135:0] plain;
    plain = ~(stuck_low[channel] | stuck_high[channel] | inverted[channel]);
    for (int delay = 0; delay < 8; delay++) begin
      if ($countones(delay_mask[channel][delay] & plain) > MAX_BAD_WIRES) begin
        return delay;
      end
    end
    return 0;
  endfunction

  // Work out the wires that training should mark bad whenever the faults change. The
  // deskew range runs from the lock delay to DESKEW_DEPTH - 1 cycles after it. An echo is
  // the first edge of its wire in the lock frame, so it gives the offset of an undelayed
  // wire.
  always @(changes) begin
    logic [135:0] outside;
    int lock;
    for (int channel = 0; channel < 4; channel++) begin
      lock = lock_delay(channel);
      outside = '0;
      for (int delay = 0; delay < 8; delay++) begin
        if (delay < lock || delay > lock + DESKEW_DEPTH - 1) begin
          outside |= delay_mask[channel][delay];
        end else if (delay != lock) begin
          outside |= delay_mask[channel][delay] & echo[channel];
        end
      end
      known_bad[channel] = stuck_low[channel] | stuck_high[channel] | inverted[channel] | outside;
    end
  end

  // PRBS errors of a wire stuck at one level, before the count saturates
  function automatic int stuck_errors(int wire_index, logic level);
    int errors;
    errors = 0;
    for (int word = 0; word < PRBS_WORDS; word++) begin
      errors += int'(prbs_sent[word][wire_index] != level);
    end
    return errors;
  endfunction

  // PRBS errors that training must count on one wire, or -1 where the bench does not
  // predict them. A stuck wire is wrong wherever the PRBS differs from its level. An
  // undelayed inverted wire first rises one cycle after its marker, so it is read one
  // cycle late and is wrong wherever its bit equals the next one.
  function automatic int expected_count(int channel, int wire_index);
    int errors;
    int lock;
    errors = 0;
    lock = lock_delay(channel);
    if (stuck_low[channel][wire_index] || stuck_high[channel][wire_index]) begin
      errors = stuck_errors(wire_index, stuck_high[channel][wire_index]);
    end else if (inverted[channel][wire_index]) begin
      if (wire_delay(channel, wire_index) != lock) begin
        return -1;
      end
      for (int word = 0; word < PRBS_WORDS; word++) begin
        errors += int'(prbs_sent[word][wire_index] == prbs_sent[word+1][wire_index]);
      end
    end else if (known_bad[channel][wire_index]) begin
      return -1;
    end
    return (errors > 255) ? 255 : errors;
  endfunction

  for (genvar channel = 0; channel < 4; channel++) begin : lane

    // shift the history on each capture
    always @(posedge capture_clock[channel]) begin
      for (int delay = 7; delay > 0; delay--) begin
        history[channel][delay] <= history[channel][delay-1];
      end
      history[channel][0] <= clean[channel];
    end

    // arm a requested flip for the next capture
    always @(negedge capture_clock[channel]) begin
      flip[channel] <= '0;
      if (flip_request[channel] >= 0) begin
        flip[channel][flip_request[channel]] <= 1'b1;
        flips_done[channel] <= flips_done[channel] + 1;
        flip_request[channel] = -1;
      end
    end

    // apply delays and echoes, then value faults
    always_comb begin
      logic [135:0] delayed;
      delayed = clean[channel] & delay_mask[channel][0];
      for (int delay = 1; delay < 8; delay++) begin
        delayed |= history[channel][delay-1] & delay_mask[channel][delay];
      end
      if (round_position[channel] >= 0 && round_position[channel] < START_STEP && round_position[channel] % 16 == 8) begin
        delayed |= echo[channel];
      end
      faulty[channel] = (((delayed ^ inverted[channel]) & ~stuck_low[channel]) | stuck_high[channel]) ^ flip[channel];
      if (burst_position[channel] >= 0 && round_position[channel] == burst_position[channel]) begin
        faulty[channel] = '1;
      end
    end

  end

endmodule
