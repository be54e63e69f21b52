{
  "top": "rdo_cluster",
  "files": [
    "build/eco/src/rtl/rdo_clock_gate.sv",
    "build/eco/src/rtl/rdo_tile_ram.sv",
    "build/eco/src/rtl/rdo_result_ram.sv",
    "build/eco/src/rtl/rdo_kernel_ram.sv",
    "build/eco/src/rtl/rdo_transform_rom.sv",
    "build/eco/src/rtl/rdo_mac_engine.sv",
    "build/eco/src/rtl/rdo_fwd_transform.sv",
    "build/eco/src/rtl/rdo_fwd_secondary.sv",
    "build/eco/src/rtl/rdo_quant_precompute.sv",
    "build/eco/src/rtl/rdo_quant_trellis.sv",
    "build/eco/src/rtl/rdo_quant_traceback.sv",
    "build/eco/src/rtl/rdo_quant.sv",
    "build/eco/src/rtl/rdo_inv_path.sv",
    "build/eco/src/rtl/rdo_cost.sv",
    "build/eco/src/rtl/rdo_lane_ctrl.sv",
    "build/eco/src/rtl/rdo_lane.sv",
    "build/eco/src/rtl/rdo_sync.sv",
    "build/eco/src/rtl/rdo_reset_sync.sv",
    "build/eco/src/rtl/rdo_intake.sv",
    "build/eco/src/rtl/rdo_dispatch.sv",
    "build/eco/src/rtl/rdo_scoreboard.sv",
    "build/eco/src/rtl/rdo_collect.sv",
    "build/eco/src/rtl/rdo_regs.sv",
    "build/eco/src/rtl/rdo_cluster.sv"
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
      "build/eco/src/tb/rdo_cluster_tb.sv"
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
  "model": "build/eco/src/model/rdo_model.py",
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
