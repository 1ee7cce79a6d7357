// Lane map frame decoder

module rtm_train_decoder
  import rtm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  run,
  input  logic                  accept,
  input  logic                  slice_valid,
  input  logic [SLICE_BITS-1:0] slice_data,
  output logic                  map_start,
  output logic                  map_shift,
  output logic                  map_bit,
  output logic                  busy,
  output logic                  decoded,
  output logic                  loaded,
  output logic                  have_yours,
  output logic [7:0]            bad_count
);

  localparam int SAMPLES = SLICE_BITS / 4;
  localparam int HISTORY_BITS = 29;

  // Match the 16 zeros of the gap ahead of the 12 ones and the zero. The start
  // step alone would look like a frame start, and a false start in the PRBS
  // step would come back at the same place in every round.
  localparam logic [HISTORY_BITS-1:0] PREAMBLE = {16'h0000, 12'hFFF, 1'b0};

  localparam logic [7:0] POS_HAVE_YOURS = 8'd1;
  localparam logic [7:0] POS_MASK_FIRST = 8'd2;
  localparam logic [7:0] POS_MASK_LAST = 8'd137;
  localparam logic [7:0] POS_LAST = 8'd153;

  // register the samples near this unit, since the slice crosses the strip
  logic sample_valid;
  logic [SAMPLES-1:0] samples;

  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= slice_valid;
    end
  end

  // no reset: read only when sample_valid marks a slice that was written
  always_ff @(posedge clk) begin
    for (int i = 0; i < SAMPLES; i++) begin
      samples[i] <= slice_data[4*i];
    end
  end

  // count ones in four groups of eight
  logic group_valid;
  logic [3:0][3:0] group_count;

  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      group_valid <= 1'b0;
      group_count <= '0;
    end else begin
      group_valid <= sample_valid;
      for (int g = 0; g < 4; g++) begin
        group_count[g] <= 4'($countones(samples[8*g +: 8]));
      end
    end
  end

  // add pairs
  logic pair_valid;
  logic [1:0][4:0] pair_count;

  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      pair_valid <= 1'b0;
      pair_count <= '0;
    end else begin
      pair_valid <= group_valid;
      pair_count[0] <= 5'(group_count[0]) + 5'(group_count[1]);
      pair_count[1] <= 5'(group_count[2]) + 5'(group_count[3]);
    end
  end

  // take the majority, a tie reads as zero
  logic bit_valid;
  logic bit_value;

  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      bit_valid <= 1'b0;
      bit_value <= 1'b0;
    end else begin
      bit_valid <= pair_valid;
      bit_value <= (6'(pair_count[0]) + 6'(pair_count[1])) > 6'd16;
    end
  end

  // frame search and fields
  logic [HISTORY_BITS-2:0] history;
  logic [HISTORY_BITS-1:0] history_next;
  logic in_frame;
  logic [7:0] position;
  logic frame_valid;
  logic frame_have_yours;
  logic trailer_bad;
  logic [7:0] ones;
  logic in_mask;

  assign history_next = {history, bit_value};
  assign in_mask = (position >= POS_MASK_FIRST) && (position <= POS_MASK_LAST);

  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      history <= '1;
      in_frame <= 1'b0;
      position <= '0;
      frame_valid <= 1'b0;
      frame_have_yours <= 1'b0;
      trailer_bad <= 1'b0;
      ones <= '0;
    end else if (bit_valid) begin
      history <= history_next[HISTORY_BITS-2:0];
      if (!in_frame) begin
        if (accept && history_next == PREAMBLE) begin
          in_frame <= 1'b1;
          position <= '0;
          trailer_bad <= 1'b0;
          ones <= '0;
        end
      end else begin
        position <= position + 8'd1;
        if (position == '0) begin
          frame_valid <= bit_value;
        end
        if (position == POS_HAVE_YOURS) begin
          frame_have_yours <= bit_value;
        end
        if (in_mask) begin
          ones <= ones + 8'(bit_value);
        end
        if (position > POS_MASK_LAST) begin
          trailer_bad <= trailer_bad | bit_value;
        end
        if (position == POS_LAST) begin
          in_frame <= 1'b0;
        end
      end
    end
  end

  // stream the mask into the TX lane map as it arrives
  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      map_start <= 1'b0;
      map_shift <= 1'b0;
      map_bit <= 1'b0;
    end else begin
      map_start <= bit_valid && in_frame && position == '0 && bit_value;
      map_shift <= bit_valid && in_frame && in_mask && frame_valid;
      map_bit <= bit_value;
    end
  end

  // Judge the frame at its last trailer bit. A frame without the valid flag
  // shows that the partner has restarted its training, so what was decoded
  // before no longer counts.
  logic frame_end;
  logic frame_good;

  assign frame_end = bit_valid && in_frame && position == POS_LAST;
  assign frame_good = !trailer_bad && !bit_value;

  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      decoded <= 1'b0;
      loaded <= 1'b0;
      have_yours <= 1'b0;
      bad_count <= '0;
    end else if (bit_valid && in_frame && position == '0 && bit_value) begin
      loaded <= 1'b0;
      have_yours <= 1'b0;
    end else if (frame_end && frame_good) begin
      decoded <= frame_valid;
      loaded <= frame_valid;
      have_yours <= frame_valid && frame_have_yours;
      if (frame_valid) begin
        bad_count <= ones;
      end
    end
  end

  assign busy = in_frame;

endmodule
