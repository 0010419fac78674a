{
  "top": "nlpc_top",
  "files": [
    "rtl/nlpc_pkg.sv",
    "rtl/nlpc_clock_gate.sv",
    "rtl/nlpc_sync.sv",
    "rtl/nlpc_reset_sync.sv",
    "rtl/nlpc_coef_ram.sv",
    "rtl/nlpc_tile_factor.sv",
    "rtl/nlpc_tile_triplet.sv",
    "rtl/nlpc_tile_apply.sv",
    "rtl/nlpc_tile_csa.sv",
    "rtl/nlpc_tile_reduce.sv",
    "rtl/nlpc_tile_round.sv",
    "rtl/nlpc_tile_coef.sv",
    "rtl/nlpc_tile.sv",
    "rtl/nlpc_input_capture.sv",
    "rtl/nlpc_lane_regs.sv",
    "rtl/nlpc_pipe_track.sv",
    "rtl/nlpc_output_capture.sv",
    "rtl/nlpc_ahb_slave.sv",
    "rtl/nlpc_bridge_core.sv",
    "rtl/nlpc_regs.sv",
    "rtl/nlpc_loader.sv",
    "rtl/nlpc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "nlpc_tb",
    "files": [
      "tb/nlpc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=extremes",
      "+test=swap",
      "+test=conflict",
      "+test=ahb",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=vectors",
      "+test=reset_min +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=reset_min +seed=4 +verilator+rand+reset+2 +verilator+seed+4",
      "+test=reset_min +seed=5 +verilator+rand+reset+2 +verilator+seed+5"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/nlpc_model.py",
  "macros": [
    "fakeram_256x128",
    "nlpc_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/nlpc_top/config.mk",
    "sdc": [
      "constraints/nlpc_top.sdc"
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
