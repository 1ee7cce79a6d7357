// Channel aligner

module rtm_chan_align
  import rtm_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic train_mode,
  input logic align_mode,
  input logic sleep_armed,
  input logic drain,
  input logic [CHANNELS-1:0][3:0] fifo_level,
  input logic [CHANNELS-1:0][SLICE_BITS-1:0] rx_slice_data,
  output logic [CHANNELS-1:0] fifo_rd_en,
  output logic [CHANNELS-1:0] train_slice_valid,
  output logic aligned,
  output logic [CHANNELS-1:0] sleep_done_seen,
  output logic [FLIT_BITS-1:0] rx_flit,
  output logic rx_flit_valid
);

  // Every channel is aimed at the ALIGN count 8 past the first one seen. No
  // channel can lead another by 8 flits with 8-entry FIFOs, so each channel
  // reaches the target by popping forward and only equality is compared,
  // which is safe across the 8-bit wrap.
  localparam logic [7:0] TARGET_LEAD = 8'd8;

  // A drain waits this long after fifo_run falls before it takes an empty
  // FIFO as final. The run synchronizer, the last write and the pointer
  // synchronizer back take up to 7 cycles, and the rest is margin for wander.
  localparam logic [3:0] DRAIN_WAIT = 4'd12;

  localparam logic [23:0] ALIGN_MARKER = {MSG_ALIGN, CTRL_MAGIC};
  localparam logic [23:0] SLEEP_DONE_MARKER = {MSG_SLEEP_DONE, CTRL_MAGIC};

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_SEARCH,
    STATE_WAIT,
    STATE_LOCK
  } state_t;

  state_t state;
  logic align_mode_q;
  logic [CHANNELS-1:0] popped;
  logic [CHANNELS-1:0] rd_en_q;
  logic target_valid;
  logic [7:0] target_count;
  logic [CHANNELS-1:0] at_target;
  logic [CHANNELS-1:0] done;
  logic [CHANNELS-1:0] stopped;
  logic [3:0] drain_count;

  logic align_start;
  logic [CHANNELS-1:0] can_pop;
  logic [CHANNELS-1:0] align_slice;
  logic [CHANNELS-1:0] target_hit;
  logic [CHANNELS-1:0] sleep_done_hit;
  logic [CHANNELS-1:0] drained;
  logic [CHANNELS-1:0] halted;
  logic [CHANNELS-1:0] rd_en_next;
  logic [CHANNELS-1:0] final_issued;
  logic [CHANNELS-1:0] done_next;
  logic [CHANNELS-1:0] at_target_next;
  logic first_seen;
  logic [7:0] first_count;

  assign align_start = align_mode && !align_mode_q;

  // The level input is a cycle old and two pops may be in flight, this
  // cycle's and the last. Pop only when the level still covers one more
  // entry after them, which keeps every FIFO from being popped empty.
  for (genvar c = 0; c < CHANNELS; c++) begin : g_level
    logic [1:0] in_flight;

    assign in_flight = {1'b0, fifo_rd_en[c]} + {1'b0, rd_en_q[c]};
    assign can_pop[c] = fifo_level[c] > {2'b00, in_flight};
  end

  // decode the slices popped last cycle
  logic [CHANNELS-1:0][7:0] slice_count;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_decode
    assign slice_count[c] = rx_slice_data[c][31:24];
    assign align_slice[c] = popped[c] && rx_slice_data[c][23:0] == ALIGN_MARKER;
    assign target_hit[c] = popped[c] && target_valid && rx_slice_data[c][31:0] == {target_count, ALIGN_MARKER};
    assign sleep_done_hit[c] = popped[c] && sleep_armed && rx_slice_data[c][23:0] == SLEEP_DONE_MARKER;
  end

  // A drained FIFO counts as a stopped one, so the channel can be gated.
  for (genvar c = 0; c < CHANNELS; c++) begin : g_drain
    assign drained[c] = drain && drain_count == DRAIN_WAIT && fifo_level[c] == 4'd0
                        && !fifo_rd_en[c] && !rd_en_q[c];
  end

  assign halted = stopped | sleep_done_hit | drained;

  // pick the lowest channel with an ALIGN slice
  always_comb begin
    first_seen = |align_slice;
    first_count = '0;
    for (int c = CHANNELS - 1; c >= 0; c--) begin
      if (align_slice[c]) begin
        first_count = slice_count[c];
      end
    end
  end

  // Decide next cycle's pops. The pop issued now cannot be taken back, so
  // a channel is done once it has issued the pop of the slice after its
  // target, and one that sees its target with no pop in flight pops once
  // more. Lockstep reads follow the last channel's final pop without a gap,
  // which keeps its FIFO at the 3 entries it held while searching.
  assign final_issued = done | (target_hit & fifo_rd_en);

  always_comb begin
    rd_en_next = can_pop;
    done_next = final_issued;
    at_target_next = at_target;
    if (!train_mode) begin
      case (state)
        STATE_SEARCH: begin
          if (&final_issued) begin
            rd_en_next = {CHANNELS{&can_pop}};
          end else begin
            for (int c = 0; c < CHANNELS; c++) begin
              if (final_issued[c]) begin
                rd_en_next[c] = 1'b0;
              end else if (target_hit[c] || at_target[c]) begin
                done_next[c] = can_pop[c];
                at_target_next[c] = !can_pop[c];
              end
            end
          end
        end
        STATE_WAIT: rd_en_next = {CHANNELS{&can_pop}};
        STATE_LOCK: rd_en_next = drain ? can_pop & ~halted : ~halted | can_pop;
        default: begin
        end
      endcase
    end
  end

  // alignment state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
    end else if (train_mode) begin
      state <= STATE_IDLE;
    end else if (align_start) begin
      state <= STATE_SEARCH;
    end else begin
      case (state)
        STATE_SEARCH: begin
          if (!align_mode) begin
            state <= STATE_IDLE;
          end else if (&final_issued) begin
            state <= &can_pop ? STATE_LOCK : STATE_WAIT;
          end
        end
        STATE_WAIT: begin
          if (!align_mode) begin
            state <= STATE_IDLE;
          end else if (&can_pop) begin
            state <= STATE_LOCK;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // target count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      target_valid <= 1'b0;
      target_count <= '0;
    end else if (train_mode || align_start || state != STATE_SEARCH) begin
      target_valid <= 1'b0;
    end else if (!target_valid && first_seen) begin
      target_valid <= 1'b1;
      target_count <= first_count + TARGET_LEAD;
    end
  end

  // wait for the FIFO write sides to stop
  always_ff @(posedge clk) begin
    if (!rst_n || !drain) begin
      drain_count <= '0;
    end else if (drain_count != DRAIN_WAIT) begin
      drain_count <= drain_count + 4'd1;
    end
  end

  // pops and per-channel progress
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      align_mode_q <= 1'b0;
      fifo_rd_en <= '0;
      rd_en_q <= '0;
      popped <= '0;
      at_target <= '0;
      done <= '0;
      stopped <= '0;
    end else begin
      align_mode_q <= align_mode;
      fifo_rd_en <= rd_en_next;
      rd_en_q <= fifo_rd_en;
      popped <= fifo_rd_en & ~halted;
      if (train_mode || align_start) begin
        at_target <= '0;
        done <= '0;
        stopped <= '0;
      end else begin
        if (state == STATE_SEARCH) begin
          at_target <= at_target_next;
          done <= done_next;
        end
        if (state == STATE_LOCK) begin
          stopped <= halted;
        end
      end
    end
  end

  // outputs to training and RX check
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      train_slice_valid <= '0;
      rx_flit_valid <= 1'b0;
    end else begin
      train_slice_valid <= train_mode ? fifo_rd_en : '0;
      rx_flit_valid <= !train_mode && !drain && (state == STATE_WAIT || state == STATE_LOCK) && &(fifo_rd_en & ~halted);
    end
  end

  // The state stays LOCK through the active state and sleep and leaves it
  // only after align_start, so report aligned only within the ALIGN phase
  // and after its first cycle. Training copies the flag into every ALIGN flit.
  assign aligned = state == STATE_LOCK && align_mode && align_mode_q;
  assign sleep_done_seen = stopped;

  // RX channel j carries slice 3 - j
  for (genvar j = 0; j < CHANNELS; j++) begin : g_flit
    assign rx_flit[SLICE_BITS*(CHANNELS-1-j) +: SLICE_BITS] = rx_slice_data[j];
  end

endmodule
