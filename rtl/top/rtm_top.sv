// Bombazine-RTM top

module rtm_top
  import rtm_pkg::*;
(
  // core clock and reset
  input  logic                    core_clk,
  input  logic                    core_rst_n,

  // router
  input  logic [PAYLOAD_BITS-1:0] flit_in_data,
  input  logic                    flit_in_valid,
  output logic                    flit_in_credit,
  output logic [PAYLOAD_BITS-1:0] flit_out_data,
  output logic                    flit_out_valid,
  input  logic                    flit_out_credit,

  // stitch wires
  output logic [WIRES-1:0]        stitch_tx0_data,
  output logic [WIRES-1:0]        stitch_tx1_data,
  output logic [WIRES-1:0]        stitch_tx2_data,
  output logic [WIRES-1:0]        stitch_tx3_data,
  output logic [CHANNELS-1:0]     tx_fwd_clk,
  input  logic [WIRES-1:0]        stitch_rx0_data,
  input  logic [WIRES-1:0]        stitch_rx1_data,
  input  logic [WIRES-1:0]        stitch_rx2_data,
  input  logic [WIRES-1:0]        stitch_rx3_data,
  input  logic [CHANNELS-1:0]     rx_fwd_clk,

  // AHB-Lite
  input  logic                    fabric_clk,
  input  logic                    ahb_hresetn,
  input  logic                    ahb_hsel,
  input  logic [11:0]             ahb_haddr,
  input  logic [1:0]              ahb_htrans,
  input  logic                    ahb_hwrite,
  input  logic [2:0]              ahb_hsize,
  input  logic                    ahb_hready,
  input  logic [31:0]             ahb_hwdata,
  output logic                    ahb_hreadyout,
  output logic                    ahb_hresp,
  output logic [31:0]             ahb_hrdata,
  output logic                    ahb_irq,

  // scan
  input  logic                    scan_clk,
  input  logic                    scan_en,
  input  logic                    scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  // chains 16 to 19 of the top are not stitched yet
  input  logic [19:0]             scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0]             scan_out
);

  // clock roots
  logic core_root;
  logic fabric_root;

  rtm_clock_mux u_core_root (
    .clk0    (core_clk),
    .clk1    (scan_clk),
    .select  (scan_mode),
    .clk_out (core_root)
  );

  rtm_clock_mux u_fabric_root (
    .clk0    (fabric_clk),
    .clk1    (scan_clk),
    .select  (scan_mode),
    .clk_out (fabric_root)
  );

  // core reset pipeline
  logic rst_n;

  rtm_reset_pipe u_reset_pipe (
    .clk       (core_root),
    .rst_n     (core_rst_n),
    .rst_n_out (rst_n)
  );

  // stitch ports as arrays
  logic [CHANNELS-1:0][WIRES-1:0] stitch_tx_data;
  logic [CHANNELS-1:0][WIRES-1:0] stitch_rx_data;

  assign stitch_tx0_data = stitch_tx_data[0];
  assign stitch_tx1_data = stitch_tx_data[1];
  assign stitch_tx2_data = stitch_tx_data[2];
  assign stitch_tx3_data = stitch_tx_data[3];
  assign stitch_rx_data[0] = stitch_rx0_data;
  assign stitch_rx_data[1] = stitch_rx1_data;
  assign stitch_rx_data[2] = stitch_rx2_data;
  assign stitch_rx_data[3] = stitch_rx3_data;

  // landing and TX flit path
  logic [PAYLOAD_BITS-1:0] land_data;
  logic land_valid;
  logic [PAYLOAD_BITS-1:0] entry_payload;
  logic [15:0] entry_crc;
  logic slot_sram;
  logic slot_bypass;
  logic [6:0] slot_number;
  logic [495:0] bypass_word;
  logic [495:0] queue_word;
  logic [6:0] next_number;
  logic credit_pending;
  logic tx_idle;
  logic tx_rewind;
  logic tx_retrain;
  logic [15:0] tx_seq_state;
  logic tx_ctrl_sent;
  logic [CHANNELS-1:0][SLICE_BITS-1:0] tx_slice_data;

  // RX flit path
  logic [CHANNELS-1:0][SLICE_BITS-1:0] rx_slice_data;
  logic [CHANNELS-1:0][3:0] fifo_level;
  logic [CHANNELS-1:0] fifo_rd_en;
  logic [CHANNELS-1:0] train_slice_valid;
  logic aligned;
  logic [CHANNELS-1:0] sleep_done_seen;
  logic [FLIT_BITS-1:0] rx_flit;
  logic rx_flit_valid;
  logic acc_valid;
  logic [PAYLOAD_BITS-1:0] acc_data;
  logic [6:0] rx_recv_num;
  logic rx_ack_valid;
  logic rx_ack_recv;
  logic [6:0] rx_ack_num;
  logic rx_ctrl_valid;
  logic [7:0] rx_ctrl_code;
  /* verilator lint_off UNUSEDSIGNAL */
  // the ALIGN count is used by the aligner on the raw slices only
  logic [7:0] rx_ctrl_count;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0] rx_ctrl_fields;
  logic rx_crc_error;
  logic rx_bad_run;
  logic flit_out_take;
  logic [6:0] rx_deliv_num;
  logic [6:0] rx_buffer_count;

  // training
  logic [2:0] link_state;
  logic link_active;
  logic link_up;
  logic ack_enable;
  logic train_mode;
  logic align_mode;
  logic [7:0] tx_ctrl_code;
  logic [7:0] tx_ctrl_count;
  logic [31:0] tx_ctrl_fields;
  logic rx_expect_load;
  logic [6:0] rx_expect_value;
  logic rx_deliv_load;
  logic [6:0] rx_deliv_value;
  logic retrain_event;
  logic link_up_event;
  logic link_down_event;
  logic [CHANNELS-1:0] channel_failed;
  logic [CHANNELS-1:0] fifo_error;
  logic [CHANNELS-1:0] channel_reset;
  logic [CHANNELS-1:0] train_fifo_run;
  logic [CHANNELS-1:0][1:0] cfg_tx_mode;
  logic [CHANNELS-1:0] cfg_tx_broadcast;
  logic [CHANNELS-1:0] cfg_map_start;
  logic [CHANNELS-1:0] cfg_map_shift;
  logic [CHANNELS-1:0] cfg_map_bit;

  // clock control
  logic sleep_busy;
  logic wake_align;
  logic sleep_fail;
  logic cc_ctrl_valid;
  logic [7:0] cc_ctrl_code;
  logic tx_hold;
  logic sleep_armed;
  logic drain_fifos;
  logic fifo_flag_mask;
  logic [CHANNELS-1:0] cc_fifo_run;
  logic [CHANNELS-1:0] fifo_stop_arm;
  logic [CHANNELS-1:0] gate_enable;
  logic tx_path_enable;
  logic rx_path_enable;
  logic asleep;
  logic [2:0] status_state;
  logic [17:0] wake_log;
  logic wake_log_valid;
  logic [7:0] out_credit_count;

  // registers and settings
  logic settings_valid;
  logic link_enable;
  logic sleep_enable;
  logic [15:0] idle_cycles;
  logic [CHANNELS-1:0][WIRES-1:0] force_mask;
  logic retrain_request;
  logic wake_request_sw;
  logic [7:0] cfg_count_index;

  // partition status
  logic [CHANNELS-1:0] fifo_overflow;
  logic [CHANNELS-1:0] fifo_underflow;
  logic [CHANNELS-1:0] sts_rx_ready;
  logic [CHANNELS-1:0] sts_train_done;
  logic [CHANNELS-1:0][WIRES-1:0] sts_bad_mask;
  logic [CHANNELS-1:0][7:0] sts_bad_count;
  logic [CHANNELS-1:0][7:0] sts_error_count;
  logic [CHANNELS-1:0] wake_request;

  // flit-path regions
  logic tx_path_clk;
  logic rx_path_clk;
  logic rx_path_open;

  rtm_region_gate u_tx_path_gate (
    .clk         (core_root),
    .rst_n       (rst_n),
    .enable      (tx_path_enable),
    .wake        (land_valid),
    .test_enable (scan_mode),
    .gated_clk   (tx_path_clk),
    .gate_open   ()
  );

  rtm_region_gate u_rx_path_gate (
    .clk         (core_root),
    .rst_n       (rst_n),
    .enable      (rx_path_enable),
    .wake        (1'b0),
    .test_enable (scan_mode),
    .gated_clk   (rx_path_clk),
    .gate_open   (rx_path_open)
  );

  // TX flit path
  rtm_landing u_landing (
    .clk           (core_root),
    .rst_n         (rst_n),
    .flit_in_data  (flit_in_data),
    .flit_in_valid (flit_in_valid),
    .land_data     (land_data),
    .land_valid    (land_valid)
  );

  rtm_tx_crc u_tx_crc (
    .clk           (tx_path_clk),
    .land_data     (land_data),
    .entry_payload (entry_payload),
    .entry_crc     (entry_crc)
  );

  rtm_tx_queue u_tx_queue (
    .clk            (tx_path_clk),
    .rst_n          (rst_n),
    .land_valid     (land_valid),
    .entry_payload  (entry_payload),
    .entry_crc      (entry_crc),
    .link_active    (link_active),
    .link_up        (link_up),
    .tx_hold        (tx_hold),
    .rx_ack_valid   (rx_ack_valid),
    .rx_ack_recv    (rx_ack_recv),
    .rx_ack_num     (rx_ack_num),
    .slot_sram      (slot_sram),
    .slot_bypass    (slot_bypass),
    .slot_number    (slot_number),
    .bypass_word    (bypass_word),
    .queue_word     (queue_word),
    .next_number    (next_number),
    .flit_in_credit (flit_in_credit),
    .credit_pending (credit_pending),
    .tx_idle        (tx_idle),
    .tx_rewind      (tx_rewind),
    .tx_retrain     (tx_retrain),
    .tx_seq_state   (tx_seq_state)
  );

  rtm_tx_framer u_tx_framer (
    .clk            (tx_path_clk),
    .rst_n          (rst_n),
    .slot_sram      (slot_sram),
    .slot_bypass    (slot_bypass),
    .slot_number    (slot_number),
    .bypass_word    (bypass_word),
    .queue_word     (queue_word),
    .next_number    (next_number),
    .cc_ctrl_valid  (cc_ctrl_valid),
    .cc_ctrl_code   (cc_ctrl_code),
    .tx_ctrl_code   (tx_ctrl_code),
    .tx_ctrl_count  (tx_ctrl_count),
    .tx_ctrl_fields (tx_ctrl_fields),
    .tx_ctrl_sent   (tx_ctrl_sent),
    .rx_recv_num    (rx_recv_num),
    .rx_deliv_num   (rx_deliv_num),
    .tx_slice_data  (tx_slice_data)
  );

  // RX flit path
  rtm_chan_align u_chan_align (
    .clk               (rx_path_clk),
    .rst_n             (rst_n),
    .train_mode        (train_mode),
    .align_mode        (align_mode),
    .sleep_armed       (sleep_armed),
    .drain             (drain_fifos),
    .fifo_level        (fifo_level),
    .rx_slice_data     (rx_slice_data),
    .fifo_rd_en        (fifo_rd_en),
    .train_slice_valid (train_slice_valid),
    .aligned           (aligned),
    .sleep_done_seen   (sleep_done_seen),
    .rx_flit           (rx_flit),
    .rx_flit_valid     (rx_flit_valid)
  );

  rtm_rx_check u_rx_check (
    .clk             (rx_path_clk),
    .rst_n           (rst_n),
    .rx_flit         (rx_flit),
    .rx_flit_valid   (rx_flit_valid),
    .link_active     (link_active),
    .ack_enable      (ack_enable),
    .rx_expect_load  (rx_expect_load),
    .rx_expect_value (rx_expect_value),
    .acc_valid       (acc_valid),
    .acc_data        (acc_data),
    .rx_recv_num     (rx_recv_num),
    .rx_ack_valid    (rx_ack_valid),
    .rx_ack_recv     (rx_ack_recv),
    .rx_ack_num      (rx_ack_num),
    .rx_ctrl_valid   (rx_ctrl_valid),
    .rx_ctrl_code    (rx_ctrl_code),
    .rx_ctrl_count   (rx_ctrl_count),
    .rx_ctrl_fields  (rx_ctrl_fields),
    .rx_crc_error    (rx_crc_error),
    .rx_bad_run      (rx_bad_run)
  );

  rtm_rx_buffer u_rx_buffer (
    .clk              (rx_path_clk),
    .rst_n            (rst_n),
    .acc_valid        (acc_valid),
    .acc_data         (acc_data),
    .out_credit_count (out_credit_count),
    .rx_deliv_load    (rx_deliv_load),
    .rx_deliv_value   (rx_deliv_value),
    .flit_out_take    (flit_out_take),
    .flit_out_valid   (flit_out_valid),
    .flit_out_data    (flit_out_data),
    .rx_deliv_num     (rx_deliv_num),
    .rx_buffer_count  (rx_buffer_count)
  );

  // training
  rtm_training u_training (
    .clk               (core_root),
    .rx_path_clk       (rx_path_clk),
    .rst_n             (rst_n),
    .settings_valid    (settings_valid),
    .link_enable       (link_enable),
    .retrain_request   (retrain_request),
    .link_state        (link_state),
    .retrain_event     (retrain_event),
    .link_up_event     (link_up_event),
    .link_down_event   (link_down_event),
    .channel_failed    (channel_failed),
    .fifo_error        (fifo_error),
    .sleep_busy        (sleep_busy),
    .wake_align        (wake_align),
    .sleep_fail        (sleep_fail),
    .fifo_flag_mask    (fifo_flag_mask),
    .cc_ctrl_valid     (cc_ctrl_valid),
    .channel_reset     (channel_reset),
    .cfg_tx_mode       (cfg_tx_mode),
    .cfg_tx_broadcast  (cfg_tx_broadcast),
    .cfg_map_start     (cfg_map_start),
    .cfg_map_shift     (cfg_map_shift),
    .cfg_map_bit       (cfg_map_bit),
    .train_fifo_run    (train_fifo_run),
    .sts_rx_ready      (sts_rx_ready),
    .sts_train_done    (sts_train_done),
    .sts_bad_mask      (sts_bad_mask),
    .sts_bad_count     (sts_bad_count),
    .fifo_overflow     (fifo_overflow),
    .fifo_underflow    (fifo_underflow),
    .rx_slice_data     (rx_slice_data),
    .train_mode        (train_mode),
    .align_mode        (align_mode),
    .aligned           (aligned),
    .train_slice_valid (train_slice_valid),
    .link_active       (link_active),
    .ack_enable        (ack_enable),
    .link_up           (link_up),
    .tx_ctrl_code      (tx_ctrl_code),
    .tx_ctrl_count     (tx_ctrl_count),
    .tx_ctrl_fields    (tx_ctrl_fields),
    .tx_ctrl_sent      (tx_ctrl_sent),
    .tx_seq_state      (tx_seq_state),
    .tx_retrain        (tx_retrain),
    .rx_flit_valid     (rx_flit_valid),
    .rx_flit           (rx_flit),
    .rx_ctrl_valid     (rx_ctrl_valid),
    .rx_ctrl_code      (rx_ctrl_code),
    .rx_ctrl_fields    (rx_ctrl_fields),
    .rx_bad_run        (rx_bad_run),
    .rx_recv_num       (rx_recv_num),
    .rx_buffer_count   (rx_buffer_count),
    .rx_expect_load    (rx_expect_load),
    .rx_expect_value   (rx_expect_value),
    .rx_deliv_load     (rx_deliv_load),
    .rx_deliv_value    (rx_deliv_value)
  );

  // clock control
  rtm_clock_ctrl u_clock_ctrl (
    .clk              (core_root),
    .rst_n            (rst_n),
    .sleep_enable     (sleep_enable),
    .idle_cycles      (idle_cycles),
    .wake_request_sw  (wake_request_sw),
    .link_state       (link_state),
    .land_valid       (land_valid),
    .tx_idle          (tx_idle),
    .rx_buffer_count  (rx_buffer_count),
    .credit_pending   (credit_pending),
    .rx_ctrl_valid    (rx_ctrl_valid),
    .rx_ctrl_code     (rx_ctrl_code),
    .rx_crc_error     (rx_crc_error),
    .tx_ctrl_sent     (tx_ctrl_sent),
    .cc_ctrl_valid    (cc_ctrl_valid),
    .cc_ctrl_code     (cc_ctrl_code),
    .tx_hold          (tx_hold),
    .sleep_done_seen  (sleep_done_seen),
    .aligned          (aligned),
    .sleep_armed      (sleep_armed),
    .drain_fifos      (drain_fifos),
    .fifo_stop_arm    (fifo_stop_arm),
    .fifo_flag_mask   (fifo_flag_mask),
    .sleep_busy       (sleep_busy),
    .wake_align       (wake_align),
    .sleep_fail       (sleep_fail),
    .wake_request     (wake_request),
    .gate_enable      (gate_enable),
    .tx_path_enable   (tx_path_enable),
    .rx_path_enable   (rx_path_enable),
    .cc_fifo_run      (cc_fifo_run),
    .asleep           (asleep),
    .status_state     (status_state),
    .wake_log         (wake_log),
    .wake_log_valid   (wake_log_valid),
    .flit_out_credit  (flit_out_credit),
    .flit_out_take    (flit_out_take),
    .out_credit_count (out_credit_count)
  );

  // AHB-Lite registers
  rtm_ahb_regs u_ahb_regs (
    .fabric_clk      (fabric_root),
    .ahb_hresetn     (ahb_hresetn),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hready      (ahb_hready),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_irq         (ahb_irq),
    .core_clk        (core_root),
    .core_rst_n      (rst_n),
    .rx_path_clk     (rx_path_clk),
    .rx_path_open    (rx_path_open),
    .settings_valid  (settings_valid),
    .link_enable     (link_enable),
    .sleep_enable    (sleep_enable),
    .idle_cycles     (idle_cycles),
    .force_mask      (force_mask),
    .retrain_request (retrain_request),
    .wake_request_sw (wake_request_sw),
    .cfg_count_index (cfg_count_index),
    .status_state    (status_state),
    .asleep          (asleep),
    .channel_failed  (channel_failed),
    .fifo_error      (fifo_error),
    .rx_crc_error    (rx_crc_error),
    .tx_rewind       (tx_rewind),
    .retrain_event   (retrain_event),
    .link_up_event   (link_up_event),
    .link_down_event (link_down_event),
    .wake_log        (wake_log),
    .wake_log_valid  (wake_log_valid),
    .sts_bad_mask    (sts_bad_mask),
    .sts_error_count (sts_error_count)
  );

  // write-side run levels
  // Each partition synchronizes fifo_run into rx_fwd_clk, so the level comes
  // from one register. The AND of the clock control's and the training's
  // levels could glitch when both change in one cycle.
  logic [CHANNELS-1:0] channel_fifo_run;

  always_ff @(posedge core_root) begin
    if (!rst_n) begin
      channel_fifo_run <= '0;
    end else begin
      channel_fifo_run <= cc_fifo_run & train_fifo_run;
    end
  end

  // channel partitions
  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    logic channel_rst_n;

    // a channel reset from training acts like the core reset
    assign channel_rst_n = rst_n && !channel_reset[c];

    rtm_channel u_channel (
      .stitch_tx_data   (stitch_tx_data[c]),
      .tx_fwd_clk       (tx_fwd_clk[c]),
      .stitch_rx_data   (stitch_rx_data[c]),
      .rx_fwd_clk       (rx_fwd_clk[c]),
      .core_clk         (core_root),
      .core_rst_n       (channel_rst_n),
      .gate_enable      (gate_enable[c]),
      .tx_slice_data    (tx_slice_data[c]),
      .cfg_tx_mode      (cfg_tx_mode[c]),
      .cfg_tx_broadcast (cfg_tx_broadcast[c]),
      .cfg_map_shift    (cfg_map_shift[c]),
      .cfg_map_bit      (cfg_map_bit[c]),
      .cfg_map_start    (cfg_map_start[c]),
      .cfg_force_bad    (force_mask[c]),
      .cfg_count_index  (cfg_count_index),
      .fifo_run         (channel_fifo_run[c]),
      .fifo_stop_arm    (fifo_stop_arm[c]),
      .fifo_rd_en       (fifo_rd_en[c]),
      .rx_slice_data    (rx_slice_data[c]),
      .fifo_level       (fifo_level[c]),
      .fifo_overflow    (fifo_overflow[c]),
      .fifo_underflow   (fifo_underflow[c]),
      .sts_rx_ready     (sts_rx_ready[c]),
      .sts_train_done   (sts_train_done[c]),
      .sts_bad_mask     (sts_bad_mask[c]),
      .sts_bad_count    (sts_bad_count[c]),
      .sts_error_count  (sts_error_count[c]),
      .wake_request     (wake_request[c]),
      .scan_en          (scan_en),
      .scan_mode        (scan_mode),
      .scan_in          (scan_in[4*c +: 4]),
      .scan_out         (scan_out[4*c +: 4])
    );
  end

  // top chains are not stitched yet
  assign scan_out[19:16] = '0;

endmodule
