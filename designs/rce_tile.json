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
    "top": "rce_top_tb",
    "instance": "dut.u_tile0",
    "files": [
      "rtl/common/rce_clock_gate.sv",
      "rtl/common/rce_mbist.sv",
      "rtl/common/rce_reset_sync.sv",
      "rtl/common/rce_sram.sv",
      "rtl/common/rce_sync.sv",
      "rtl/common/rce_tap.sv",
      "rtl/top/rce_async_fifo.sv",
      "rtl/top/rce_axi_bridge.sv",
      "rtl/top/rce_dispatch.sv",
      "rtl/top/rce_dispatch_bank.sv",
      "rtl/top/rce_dispatch_engine.sv",
      "rtl/top/rce_dispatch_lane.sv",
      "rtl/top/rce_encoder.sv",
      "rtl/top/rce_fetch.sv",
      "rtl/top/rce_fetch_bank.sv",
      "rtl/top/rce_fetch_cand.sv",
      "rtl/top/rce_fetch_realign.sv",
      "rtl/top/rce_input.sv",
      "rtl/top/rce_input_assembly.sv",
      "rtl/top/rce_input_config.sv",
      "rtl/top/rce_input_port.sv",
      "rtl/top/rce_minimizer.sv",
      "rtl/top/rce_minimizer_hash.sv",
      "rtl/top/rce_minimizer_window.sv",
      "rtl/top/rce_notch_stage.sv",
      "rtl/top/rce_pending_arb.sv",
      "rtl/top/rce_ref_arb.sv",
      "rtl/top/rce_select.sv",
      "rtl/top/rce_tb_cell.sv",
      "rtl/top/rce_top.sv",
      "rtl/top/rce_traceback.sv",
      "rtl/top/rce_traceback_forward.sv",
      "rtl/top/rce_traceback_load.sv",
      "rtl/top/rce_traceback_walk.sv",
      "tb/sram/ICGx2_ASAP7_75t_L.sv",
      "tb/sram/fakeram7_256x32.sv",
      "tb/sram/fakeram7_64x256.sv",
      "tb/sram/fakeram_256x64.sv",
      "tb/rce_axi_read_slave.sv",
      "tb/rce_stream_driver.sv",
      "tb/rce_stream_monitor.sv",
      "tb/rce_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=peak"
    ]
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
