{
  "top": "rdo_lane",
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
    "rtl/rdo_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rdo_lane_tb",
    "files": [
      "tb/rdo_lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/lane"
    ],
    "seconds": 60,
    "plusargs": [
      "+test=workload",
      "+test=mixed",
      "+test=stalls",
      "+test=reset",
      "+test=edge",
      "+test=tables"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rdo_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lane/config.mk",
    "sdc": [
      "constraints/rdo_lane.sdc"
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
