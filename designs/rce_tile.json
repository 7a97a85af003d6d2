{
  "top": "rce_tile",
  "files": [
    "rtl/top/rce_pkg.sv",
    "rtl/tile/rce_score_cell.sv",
    "rtl/tile/rce_lane.sv",
    "rtl/tile/rce_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rce_tile_tb",
    "files": [
      "tb/rce_tile_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=gaps",
      "+test=lanes",
      "+test=reset",
      "+test=allinf",
      "+test=extremes",
      "+test=mixed"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/rce_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/rce_tile.mk",
    "sdc": [
      "constraints/rce_tile_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
