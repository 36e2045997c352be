{
  "top": "olney_pwg",
  "files": [
    "rtl/olney_pkg.sv",
    "rtl/nominal_pkg.sv",
    "rtl/warp_pkg.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_2ff.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_64x28.sv",
    "rtl/mul_pipe.sv",
    "rtl/imu_in.sv",
    "rtl/sample_ring.sv",
    "rtl/pose_in.sv",
    "rtl/snapshot_store.sv",
    "rtl/filter_ctrl.sv",
    "rtl/filter_ctrl_snapshot.sv",
    "rtl/nominal_accumulator.sv",
    "rtl/nominal_state.sv",
    "rtl/nominal_prop.sv",
    "rtl/mac_schedule_rom.sv",
    "rtl/mac_lane.sv",
    "rtl/mac_network.sv",
    "rtl/mac_engine.sv",
    "rtl/reciprocal.sv",
    "rtl/meas_update.sv",
    "rtl/warp_lane.sv",
    "rtl/warp_mul4.sv",
    "rtl/live_att.sv",
    "rtl/warp_gen.sv",
    "rtl/cfg_port.sv",
    "rtl/reg_file.sv",
    "rtl/olney_pwg.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0416,
      "target_ns": 1.0416
    },
    {
      "port": "cfg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "olney_pwg_tb",
    "files": [
      "model/fixed_pkg.sv",
      "model/nominal_model_pkg.sv",
      "model/cov_schedule_pkg.sv",
      "model/cov_model_pkg.sv",
      "model/meas_model_pkg.sv",
      "model/warp_model_pkg.sv",
      "model/filter_model_pkg.sv",
      "tb/tb_register_pkg.sv",
      "tb/tb_scoreboard_pkg.sv",
      "tb/olney_pwg_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=late_latch",
      "+test=replay_strobe",
      "+test=window",
      "+test=wrap",
      "+test=held",
      "+test=pose_burst",
      "+test=commit",
      "+test=regmap",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=reset_random"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/filter_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/olney_pwg_func.sdc"
    ]
  },
  "goal": {
    "figure": "lane_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
