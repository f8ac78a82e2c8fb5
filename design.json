{
  "top": "triangle_me",
  "files": [
    "rtl/tme_clock_gate.sv",
    "rtl/tme_reset_sync.sv",
    "rtl/tme_block_ram.sv",
    "rtl/tme_window_ram.sv",
    "rtl/tme_bank_row.sv",
    "rtl/tme_passthru.sv",
    "rtl/tme_result.sv",
    "rtl/tme_code_length.sv",
    "rtl/tme_lane.sv",
    "rtl/tme_array.sv",
    "rtl/tme_cost.sv",
    "rtl/tme_loader.sv",
    "rtl/tme_ctrl.sv",
    "rtl/triangle_me.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "fab_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_triangle_me",
    "files": [
      "model/tme_model_pkg.sv",
      "tb/tme_scene_pkg.sv",
      "tb/tb_triangle_me.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=config_hold",
      "+test=edge_clamp",
      "+test=picture_edges",
      "+test=packets",
      "+test=ties",
      "+test=reset_mid_cycle",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tme_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Design and Implementation of Scalable Video Coding Systems, section 3"
    ]
  }
}
