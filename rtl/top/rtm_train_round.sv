// Training round generator

module rtm_train_round
  import rtm_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           run,
  input  logic                           mask_valid,
  input  logic                           have_yours,
  input  logic [CHANNELS-1:0][WIRES-1:0] rx_mask,
  output logic [1:0]                     tx_mode,
  output logic [CHANNELS-1:0]            tx_broadcast,
  output logic                           exit_window,
  output logic                           flags_sent
);

  typedef enum logic [2:0] {
    STEP_MARKERS,
    STEP_START,
    STEP_PRBS,
    STEP_GAP,
    STEP_PREAMBLE,
    STEP_FLAGS,
    STEP_MASK,
    STEP_TRAILER
  } step_t;

  step_t step;
  logic [8:0] count;
  logic [8:0] last_count;
  logic step_done;
  logic sent_valid;
  logic sent_have_yours;

  // step lengths, 968 cycles in all
  always_comb begin
    case (step)
      STEP_MARKERS: last_count = 9'd255;
      STEP_START: last_count = 9'd16;
      STEP_PRBS: last_count = 9'd511;
      STEP_GAP: last_count = 9'd15;
      STEP_PREAMBLE: last_count = 9'd12;
      STEP_FLAGS: last_count = 9'd1;
      STEP_MASK: last_count = 9'd135;
      default: last_count = 9'd15;
    endcase
  end

  assign step_done = (count == last_count);

  // step sequencer
  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      step <= STEP_MARKERS;
      count <= '0;
    end else if (step_done) begin
      step <= step_t'(step + 3'd1);
      count <= '0;
    end else begin
      count <= count + 9'd1;
    end
  end

  // Latch both flags as the preamble ends, so the flag bits and the mask
  // of one frame agree with each other.
  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      sent_valid <= 1'b0;
      sent_have_yours <= 1'b0;
    end else if (step == STEP_PREAMBLE && step_done) begin
      sent_valid <= mask_valid;
      sent_have_yours <= have_yours;
    end
  end

  // report a whole frame sent with both flags
  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      flags_sent <= 1'b0;
    end else if (step == STEP_TRAILER && step_done) begin
      flags_sent <= sent_valid & sent_have_yours;
    end
  end

  // Leave training only from the third markers cycle to the end of the gap.
  // The two output stages then hold no frame bits, so the partner never sees
  // a cut frame.
  assign exit_window = run && ((step == STEP_MARKERS && count >= 9'd2)
                               || step == STEP_START
                               || step == STEP_PRBS
                               || step == STEP_GAP);

  // first stage: pattern bit and mask byte
  logic [1:0] mode_first;
  logic common_bit_first;
  logic use_mask_first;
  logic [2:0] bit_index_first;
  logic [CHANNELS-1:0][7:0] mask_byte_first;
  logic common_bit;

  always_comb begin
    case (step)
      STEP_MARKERS: common_bit = (count[3:0] == 4'd0);
      STEP_START: common_bit = (count != 9'd16);
      STEP_PREAMBLE: common_bit = (count != 9'd12);
      STEP_FLAGS: common_bit = count[0] ? sent_have_yours : sent_valid;
      default: common_bit = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      mode_first <= TX_MODE_BROADCAST;
      common_bit_first <= 1'b0;
      use_mask_first <= 1'b0;
      bit_index_first <= '0;
    end else begin
      mode_first <= (step == STEP_PRBS) ? TX_MODE_PRBS : TX_MODE_BROADCAST;
      common_bit_first <= common_bit;
      use_mask_first <= (step == STEP_MASK) && sent_valid;
      bit_index_first <= count[2:0];
    end
  end

  // Keep a one-hot byte select beside the counter, so that the byte mux
  // below needs no decoder on a net that fans out to all four channels.
  logic [16:0] byte_select;

  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      byte_select <= '0;
    end else if (step == STEP_FLAGS && step_done) begin
      byte_select <= 17'd1;
    end else if (step == STEP_MASK && count[2:0] == 3'd7) begin
      byte_select <= {byte_select[15:0], 1'b0};
    end
  end

  // TX channel c carries the mask of RX channel 3 - c
  for (genvar c = 0; c < CHANNELS; c++) begin : g_byte
    logic [16:0][7:0] mask_bytes;
    logic [7:0] selected;

    assign mask_bytes = rx_mask[CHANNELS-1-c];

    always_comb begin
      selected = '0;
      for (int k = 0; k < 17; k++) begin
        selected = selected | (mask_bytes[k] & {8{byte_select[k]}});
      end
    end

    // no reset: read only in the cycle after a mask cycle has written it
    always_ff @(posedge clk) begin
      mask_byte_first[c] <= selected;
    end

    // second stage: the bit on every wire of the channel
    always_ff @(posedge clk) begin
      if (!rst_n || !run) begin
        tx_broadcast[c] <= 1'b0;
      end else begin
        tx_broadcast[c] <= use_mask_first ? mask_byte_first[c][bit_index_first] : common_bit_first;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      tx_mode <= TX_MODE_BROADCAST;
    end else begin
      tx_mode <= mode_first;
    end
  end

endmodule
