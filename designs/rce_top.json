{
  "top": "rce_top",
  "files": [
    "rtl/top/rce_pkg.sv",
    "rtl/common/rce_clock_gate.sv",
    "rtl/common/rce_mbist.sv",
    "rtl/common/rce_reset_bypass.sv",
    "rtl/common/rce_reset_sync.sv",
    "rtl/common/rce_sram.sv",
    "rtl/common/rce_sync.sv",
    "rtl/common/rce_tap.sv",
    "rtl/tile/rce_lane.sv",
    "rtl/tile/rce_score_cell.sv",
    "rtl/tile/rce_tile.sv",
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
    "rtl/top/rce_traceback_walk.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "fabric_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "tck",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rce_top_tb",
    "files": [
      "tb/sram/AO22x1_ASAP7_75t_L.sv",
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
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=mixed +seed=2",
      "+test=config +seed=3",
      "+test=ends +seed=5",
      "+test=indel +seed=6",
      "+test=core_reset +seed=8",
      "+test=fabric_reset +seed=12",
      "+test=all_resets +seed=10",
      "+test=mbist",
      "+test=mbist_fault +drdf_inst=u_pending_arb +drdf_addr=63 +drdf_reads=4 +cf_inst=u_ref_arb1 +cf_aggressor=254 +cf_victim=255",
      "+test=mbist_fault +drdf_inst=u_ref_arb0 +drdf_addr=5 +drdf_reads=3",
      "+test=mbist_fault +drdf_inst=u_traceback1.sram[1] +drdf_addr=130 +drdf_reads=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rce_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x64",
    "fakeram7_256x32",
    "rce_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rce_top.mk",
    "sdc": [
      "constraints/rce_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_segment_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
