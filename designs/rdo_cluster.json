{
  "top": "rdo_cluster",
  "files": [
    "rtl/rdo_clock_gate.sv",
    "rtl/rdo_macro_clock_gate.sv",
    "rtl/rdo_tile_ram.sv",
    "rtl/rdo_result_ram.sv",
    "rtl/rdo_kernel_ram.sv",
    "rtl/rdo_transform_rom.sv",
    "rtl/rdo_mac_engine.sv",
    "rtl/rdo_fwd_transform.sv",
    "rtl/rdo_fwd_secondary.sv",
    "rtl/rdo_quant_precompute.sv",
    "rtl/rdo_quant_trellis.sv",
    "rtl/rdo_quant_traceback.sv",
    "rtl/rdo_quant.sv",
    "rtl/rdo_inv_path.sv",
    "rtl/rdo_cost.sv",
    "rtl/rdo_lane_ctrl.sv",
    "rtl/rdo_lane.sv",
    "rtl/rdo_sync.sv",
    "rtl/rdo_reset_sync.sv",
    "rtl/rdo_intake.sv",
    "rtl/rdo_dispatch.sv",
    "rtl/rdo_scoreboard.sv",
    "rtl/rdo_collect.sv",
    "rtl/rdo_regs.sv",
    "rtl/rdo_cluster.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "cfg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "rdo_cluster_tb",
    "files": [
      "tb/rdo_cluster_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/top",
      "tests/cases/eco"
    ],
    "seconds": 60,
    "plusargs": [
      "+test=workload",
      "+test=stall_lvl",
      "+test=stall_rec",
      "+test=stall_cost",
      "+test=mixed",
      "+test=config",
      "+test=reload",
      "+test=reset_clk",
      "+test=reset_cfg",
      "+test=directed",
      "+test=lanes",
      "+test=saturate"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rdo_model.py",
  "macros": [
    "rdo_lane",
    "fakeregfile_64x64",
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/rdo_cluster.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
