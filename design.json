{
  "top": "mll_top",
  "files": [
    "rtl/common/mll_pkg.sv",
    "rtl/flit/mll_flit_crc_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/deskew_ram.sv",
    "rtl/common/replay_ram.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sync_cell.sv",
    "rtl/lane_pair/mll_lane.sv",
    "rtl/lane_pair/mll_lane_delay.sv",
    "rtl/lane_pair/mll_lane_pair.sv",
    "rtl/lane_pair/mll_lane_test.sv",
    "rtl/lane_pair/mll_prbs31.sv",
    "rtl/lane_pair/mll_sync_search.sv",
    "rtl/flit/mll_flit.sv",
    "rtl/flit/mll_flit_rx.sv",
    "rtl/flit/mll_flit_tx.sv",
    "rtl/top/mll_apb_regs.sv",
    "rtl/top/mll_core_regs.sv",
    "rtl/top/mll_lane_timing.sv",
    "rtl/top/mll_sequencer.sv",
    "rtl/top/mll_top.sv",
    "rtl/top/mll_xbar_rx.sv",
    "rtl/top/mll_xbar_tx.sv"
  ],
  "inc": [
    "rtl/flit",
    "rtl/top"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "apb_pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "mll_tb",
    "files": [
      "tb/mll_tb_pkg.sv",
      "tb/far_end.sv",
      "tb/lane_channel.sv",
      "tb/payload_scoreboard.sv",
      "tb/apb_master.sv",
      "tb/register_model.sv",
      "tb/retrain_checks.sv",
      "tb/mll_tb.sv"
    ],
    "inc": [
      "rtl/flit",
      "rtl/top"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=crc_replay",
      "+test=ack_refresh",
      "+test=core_reset",
      "+test=lane_stuck",
      "+test=half_low",
      "+test=half_high",
      "+test=skew_deskew",
      "+test=apb_reset",
      "+test=offsets",
      "+test=far_retrain",
      "+test=far_give_up"
    ]
  },
  "spec": "doc/plan.rst",
  "model": null,
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_64x64",
    "mll_lane_pair",
    "mll_flit"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/mll_top/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "apb_preset_n",
      "active": "low",
      "sync": false
    }
  ]
}
