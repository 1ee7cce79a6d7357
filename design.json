{
  "top": "rtm_top",
  "files": [
    "rtl/common/rtm_pkg.sv",
    "rtl/top/rtm_ahb_pkg.sv",
    "rtl/common/rtm_sync.sv",
    "rtl/common/rtm_clock_gate.sv",
    "rtl/common/rtm_clock_mux.sv",
    "rtl/common/rtm_clock_inv.sv",
    "rtl/channel/rtm_popcount.sv",
    "rtl/channel/rtm_capture.sv",
    "rtl/channel/rtm_deskew.sv",
    "rtl/channel/rtm_prbs_gen.sv",
    "rtl/channel/rtm_prbs_check.sv",
    "rtl/channel/rtm_rx_train.sv",
    "rtl/channel/rtm_rx_unshift.sv",
    "rtl/channel/rtm_rx_reset.sv",
    "rtl/channel/rtm_cdc_fifo.sv",
    "rtl/channel/rtm_activity_detect.sv",
    "rtl/channel/rtm_tx_lane_map.sv",
    "rtl/channel/rtm_tx_shift.sv",
    "rtl/channel/rtm_fwd_clock.sv",
    "rtl/channel/rtm_channel.sv",
    "rtl/common/rtm_sram_128x64.sv",
    "rtl/common/rtm_sram_64x64.sv",
    "rtl/top/rtm_reset_pipe.sv",
    "rtl/top/rtm_region_gate.sv",
    "rtl/top/rtm_landing.sv",
    "rtl/top/rtm_tx_crc_term.sv",
    "rtl/top/rtm_tx_crc.sv",
    "rtl/top/rtm_tx_queue.sv",
    "rtl/top/rtm_tx_framer.sv",
    "rtl/top/rtm_chan_align.sv",
    "rtl/top/rtm_rx_check.sv",
    "rtl/top/rtm_rx_buffer.sv",
    "rtl/top/rtm_train_round.sv",
    "rtl/top/rtm_train_decoder.sv",
    "rtl/top/rtm_training.sv",
    "rtl/top/rtm_credit_counter.sv",
    "rtl/top/rtm_clock_ctrl.sv",
    "rtl/top/rtm_settings_cdc.sv",
    "rtl/top/rtm_status_cdc.sv",
    "rtl/top/rtm_ahb_regs.sv",
    "rtl/top/rtm_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9412,
      "target_ns": 0.9412
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "rtm_tb",
    "files": [
      "tb/rtm_tb_pkg.sv",
      "tb/rtm_tb_wire_faults.sv",
      "tb/rtm_tb_round_check.sv",
      "tb/rtm_tb_router.sv",
      "tb/rtm_tb_scoreboard.sv",
      "tb/rtm_tb_partner.sv",
      "tb/rtm_tb_latency.sv",
      "tb/rtm_tb_wake_check.sv",
      "tb/rtm_tb_reset_check.sv",
      "tb/rtm_tb_ahb_master.sv",
      "tb/rtm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 3,
    "plusargs": [
      "+test=workload",
      "+test=crc_errors",
      "+test=sparing",
      "+test=stuck_after_training",
      "+test=deskew",
      "+test=sleep_wake",
      "+test=wander",
      "+test=core_reset",
      "+test=ahb_reset",
      "+test=backpressure",
      "+test=partner_reset",
      "+test=fifo_range"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rtm_ref.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "rtm_channel"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rtm_top/config.mk",
    "sdc": [
      "sdc/rtm_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_payload_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
