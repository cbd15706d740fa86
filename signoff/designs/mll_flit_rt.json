{
  "top": "mll_flit_rt",
  "files": [
    "rtl/common/mll_pkg.sv",
    "rtl/flit/mll_flit_crc_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/deskew_ram.sv",
    "rtl/common/replay_ram.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sync_cell.sv",
    "rtl/flit/mll_flit_rt.sv",
    "rtl/flit/mll_flit_rx.sv",
    "rtl/flit/mll_flit_tx.sv"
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
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mll_tb",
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
      "rtl/top/mll_apb_regs.sv",
      "rtl/top/mll_core_regs.sv",
      "rtl/top/mll_lane_timing.sv",
      "rtl/top/mll_sequencer.sv",
      "rtl/top/mll_top_rt.sv",
      "rtl/top/mll_xbar_rx.sv",
      "rtl/top/mll_xbar_tx.sv",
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
    ],
    "instance": "dut.u_flit",
    "defines": [
      "MLL_RT"
    ]
  },
  "spec": "doc/plan.rst",
  "model": null,
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/mll_flit_rt/func.sdc"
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
