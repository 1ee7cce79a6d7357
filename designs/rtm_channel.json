{
  "top": "rtm_channel",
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
    "rtl/channel/rtm_channel.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9412,
      "target_ns": 0.9412
    },
    {
      "port": "rx_fwd_clk",
      "period_ns": 0.9412,
      "target_ns": 0.9412
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [],
  "bench": null,
  "spec": "doc/specification.rst",
  "model": "model/rtm_ref.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/rtm_channel/config.mk",
    "sdc": [
      "sdc/rtm_channel/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
