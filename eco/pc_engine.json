{
  "top": "pc_engine",
  "files": [
    "build/eco/rtl/pc_engine.v",
    "build/eco/rtl/engine_control.v",
    "build/eco/rtl/position_tracker.v",
    "build/eco/rtl/fft_pipeline.v",
    "build/eco/rtl/fft_stage.v",
    "build/eco/rtl/delay_line.v",
    "build/eco/rtl/delay_memory.v",
    "build/eco/rtl/twiddle_multiply.v",
    "build/eco/rtl/complex_multiply.v",
    "build/eco/rtl/replica_multiply.v",
    "build/eco/rtl/product_buffer.v",
    "build/eco/rtl/product_file.v",
    "build/eco/rtl/gen/twiddle_rom_*.v",
    "build/eco/rtl/ihp/clock_gate.v",
    "build/eco/rtl/ihp/mem_1p_512x32.v",
    "build/eco/rtl/ihp/mem_2p_256x32.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "pc_engine_tb",
    "files": [
      "build/eco/tb/pc_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 1,
    "plusargs": [
      "+test=impulse",
      "+test=tone",
      "+test=random",
      "+test=random +midreset",
      "+test=reset_write",
      "+test=reset_write_enabled",
      "+test=reset_read",
      "+test=reset_release",
      "+test=reset_traffic",
      "+test=workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/gen_cases.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/pc_engine/setup.tcl",
    "sdc": [
      "constraints/pc_engine.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
