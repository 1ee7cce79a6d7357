// RX training engine

module rtm_rx_train
  import rtm_pkg::*;
#(
  parameter int DESKEW_DEPTH = 4,
  localparam int OFFSET_BITS = $clog2(DESKEW_DEPTH)
) (
  input logic clk,
  input logic rst_n,
  input logic [WIRES-1:0] rising,
  input logic [WIRES-1:0] aligned_next,
  input logic [WIRES-1:0] error_flag,
  input logic [WIRES-1:0] force_bad,
  output logic lock_clear,
  output logic lock_enable,
  output logic [OFFSET_BITS-1:0] lock_offset,
  output logic check_load,
  output logic check_count,
  output logic reference_run,
  output logic unshift_shift,
  output logic [3:0] unshift_select,
  output logic train_done,
  output logic [WIRES-1:0] bad_mask,
  output logic [7:0] bad_count
);

  localparam int COUNT_BITS = $clog2(WIRES + 1);
  localparam int POPCOUNT_LATENCY = 2;
  localparam int FRAME = 16;
  localparam int QUIET_CYCLES = 8;
  localparam int START_ONES = 8;
  localparam int CHECK_CYCLES = 512;
  localparam int MAJORITY = WIRES / 2 + 1;

  // Lock timing, in steps counted from the first cycle in the lock state.
  // The trigger edge E is seen POPCOUNT_LATENCY cycles late, so the first
  // lock step is capture cycle E + POPCOUNT_LATENCY + 1. Q is
  // E + DESKEW_DEPTH - 1, and the lock frame covers the 16 capture cycles
  // after Q, down to a distance of 0 at LOCK_LAST. The marker of the lock
  // frame is checked at VERIFY_STEP.
  localparam int LOCK_FIRST = DESKEW_DEPTH - POPCOUNT_LATENCY - 1;
  localparam int LOCK_LAST = DESKEW_DEPTH + FRAME - 2 - POPCOUNT_LATENCY;
  localparam int VERIFY_STEP = FRAME - 1;
  localparam int LOCK_END = (LOCK_LAST > VERIFY_STEP) ? LOCK_LAST : VERIFY_STEP;

  // The majority in mask walk step k is that of round cycle 785 + k, so the
  // last zero of the gap shows at step 15 and the 12 ones of the lane map
  // preamble at steps 16 to 27, followed by its zero.
  localparam int GAP_LAST_STEP = 15;
  localparam int PREAMBLE_ONES = 12;
  localparam int PREAMBLE_END_STEP = GAP_LAST_STEP + PREAMBLE_ONES + 1;

  typedef enum logic [2:0] {
    SEARCH,
    LOCK,
    START,
    CHECK,
    MASK_LOAD,
    MASK_WALK,
    DONE
  } state_t;

  state_t state;
  logic [8:0] step;
  logic [COUNT_BITS-1:0] level_count;
  logic [COUNT_BITS-1:0] rise_count;
  logic quiet;
  logic edge_seen;
  logic majority_one;
  logic majority_zero;
  logic trigger;
  logic lock_fail;
  logic start_now;
  logic [8:0] lock_distance;
  logic [7:0] good_before;
  logic walk_last;
  logic preamble_miss;
  logic round_whole;
  logic walk_restart;

  // Count the deskew mux ahead of its output register, so that the
  // majority comes out one cycle after the deskewed word. All offsets are 0
  // while searching, which makes the mux show the capture register.
  rtm_popcount #(
    .WIDTH(WIRES)
  ) u_level_count (
    .clk(clk),
    .bits(aligned_next),
    .count(level_count)
  );

  rtm_popcount #(
    .WIDTH(WIRES)
  ) u_rise_count (
    .clk(clk),
    .bits(rising),
    .count(rise_count)
  );

  // thresholds
  assign quiet = level_count <= COUNT_BITS'(MAX_BAD_WIRES);
  assign edge_seen = rise_count > COUNT_BITS'(MAX_BAD_WIRES);
  assign majority_one = level_count >= COUNT_BITS'(MAJORITY);
  assign majority_zero = level_count <= COUNT_BITS'(WIRES - MAJORITY);

  // lock controls for the deskew
  assign trigger = state == SEARCH && edge_seen && step == 9'(QUIET_CYCLES);
  assign lock_fail = state == LOCK && step == 9'(VERIFY_STEP) && !edge_seen;
  assign lock_clear = trigger || lock_fail || walk_restart;
  assign lock_enable = state == LOCK && int'(step) >= LOCK_FIRST && int'(step) <= LOCK_LAST;
  assign lock_distance = 9'(LOCK_LAST) - step;
  assign lock_offset = (lock_distance > 9'(DESKEW_DEPTH - 1)) ? OFFSET_BITS'(DESKEW_DEPTH - 1) : lock_distance[OFFSET_BITS-1:0];

  // The start step ends in the cycle that shows word 0 on the deskewed
  // wires. The checker loads its word 0 mismatches in every start cycle,
  // so the late start decision drives only the reference and the state.
  assign start_now = state == START && majority_zero && step == 9'(START_ONES);
  assign check_load = state == START;
  assign check_count = state == CHECK;
  assign reference_run = check_count || start_now;

  // mask walk loads one select per good wire, up to 128
  assign good_before = step[7:0] - bad_count;
  assign unshift_shift = state == MASK_WALK && !bad_mask[0] && good_before < 8'(SLICE_BITS);
  assign unshift_select = (bad_count > 8'(MAX_BAD_WIRES)) ? 4'(MAX_BAD_WIRES) : bad_count[3:0];

  // A partner that resets or restarts its training during the check cuts
  // its round, so the check counts zeros and markers as errors. Its lane map
  // preamble is then missing after the checked PRBS, and the engine searches
  // again rather than report that mask.
  assign walk_last = state == MASK_WALK && step == 9'(WIRES - 1);
  assign preamble_miss = state == MASK_WALK
                         && (((step == 9'(GAP_LAST_STEP) || step == 9'(PREAMBLE_END_STEP)) && !majority_zero)
                             || (step > 9'(GAP_LAST_STEP) && step < 9'(PREAMBLE_END_STEP) && !majority_one));
  assign walk_restart = walk_last && !round_whole;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= SEARCH;
      step <= 9'd0;
      bad_mask <= '0;
      bad_count <= 8'd0;
      round_whole <= 1'b0;
      train_done <= 1'b0;
    end else begin
      case (state)

        // wait for quiet cycles, then enough rising edges
        SEARCH: begin
          if (trigger) begin
            state <= LOCK;
            step <= 9'd0;
          end else if (!quiet) begin
            step <= 9'd0;
          end else if (step != 9'(QUIET_CYCLES)) begin
            step <= step + 9'd1;
          end
        end

        // Take offsets, and go back to search when no marker follows one
        // frame later. The first ones of the start and lane map steps also
        // pass the search, but only markers repeat.
        LOCK: begin
          if (lock_fail) begin
            state <= SEARCH;
            step <= 9'd0;
          end else if (step == 9'(LOCK_END)) begin
            state <= START;
            step <= 9'd0;
          end else begin
            step <= step + 9'd1;
          end
        end

        // count majority ones, end on the first majority zero
        START: begin
          if (majority_one) begin
            if (step != 9'(START_ONES)) begin
              step <= step + 9'd1;
            end
          end else if (start_now) begin
            state <= CHECK;
            step <= 9'd1;
          end else begin
            step <= 9'd0;
          end
        end

        CHECK: begin
          if (step == 9'(CHECK_CYCLES - 1)) begin
            state <= MASK_LOAD;
            step <= 9'd0;
          end else begin
            step <= step + 9'd1;
          end
        end

        // freeze the mask, including the forced wires
        MASK_LOAD: begin
          bad_mask <= error_flag | force_bad;
          bad_count <= 8'd0;
          round_whole <= 1'b1;
          state <= MASK_WALK;
        end

        // Rotate the mask once around, wire 0 first, so that it ends in
        // its own order. Report it only if the partner's round was whole.
        MASK_WALK: begin
          bad_mask <= {bad_mask[0], bad_mask[WIRES-1:1]};
          if (bad_mask[0]) begin
            bad_count <= bad_count + 8'd1;
          end
          if (preamble_miss) begin
            round_whole <= 1'b0;
          end
          if (walk_restart) begin
            state <= SEARCH;
            step <= 9'd0;
          end else if (walk_last) begin
            state <= DONE;
            train_done <= 1'b1;
          end else begin
            step <= step + 9'd1;
          end
        end

        default: begin
        end

      endcase
    end
  end

endmodule
