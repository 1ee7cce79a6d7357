// Stitch wire fault injector

module rtm_tb_wire_faults (
  input  logic [3:0]   capture_clock,
  input  logic [135:0] clean  [4],
  output logic [135:0] faulty [4],
  output logic [135:0] known_bad [4],
  output logic [135:0] delay_mask [4][8]
);

  import rtm_tb_pkg::*;

  logic [135:0] stuck_low [4];
  logic [135:0] stuck_high [4];
  logic [135:0] inverted [4];
  logic [135:0] flip [4];
  logic [135:0] history [4][8];
  int flip_request [4];
  int flips_done [4];

  initial begin
    for (int channel = 0; channel < 4; channel++) begin
      stuck_low[channel] = '0;
      stuck_high[channel] = '0;
      inverted[channel] = '0;
      flip[channel] = '0;
      flip_request[channel] = -1;
      flips_done[channel] = 0;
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
  endtask

  task automatic invert(int channel, int wire_index);
    inverted[channel][wire_index] = 1'b1;
  endtask

  task automatic delay_wire(int channel, int wire_index, int cycles);
    for (int delay = 0; delay < 8; delay++) begin
      delay_mask[channel][delay][wire_index] = (delay == cycles);
    end
  endtask

  task automatic clear_all();
    for (int channel = 0; channel < 4; channel++) begin
      stuck_low[channel] = '0;
      stuck_high[channel] = '0;
      inverted[channel] = '0;
      for (int delay = 0; delay < 8; delay++) begin
        delay_mask[channel][delay] = (delay == 0) ? '1 : '0;
      end
    end
  endtask

  // One flip lasts from a launch edge (falling) to the next, so exactly one capture sees it.
  task automatic flip_wire(int channel, int wire_index);
    flip_request[channel] = wire_index;
  endtask

  function automatic int flip_total();
    return flips_done[0] + flips_done[1] + flips_done[2] + flips_done[3];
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

    // apply delays, then value faults
    always_comb begin
      logic [135:0] delayed;
      delayed = clean[channel] & delay_mask[channel][0];
      for (int delay = 1; delay < 8; delay++) begin
        delayed |= history[channel][delay-1] & delay_mask[channel][delay];
      end
      faulty[channel] = (((delayed ^ inverted[channel]) & ~stuck_low[channel]) | stuck_high[channel]) ^ flip[channel];
    end

    // wires that training should mark bad
    always_comb begin
      logic [135:0] late;
      late = '0;
      for (int delay = DESKEW_DEPTH; delay < 8; delay++) begin
        late |= delay_mask[channel][delay];
      end
      known_bad[channel] = stuck_low[channel] | stuck_high[channel] | inverted[channel] | late;
    end

  end

endmodule
