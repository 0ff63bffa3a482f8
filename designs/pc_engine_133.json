{
  "top": "pc_engine",
  "files": [
    "rtl/pc_engine.v",
    "rtl/engine_control.v",
    "rtl/position_tracker.v",
    "rtl/fft_pipeline.v",
    "rtl/fft_stage.v",
    "rtl/delay_line.v",
    "rtl/delay_banks.v",
    "rtl/delay_memory.v",
    "rtl/twiddle_multiply.v",
    "rtl/complex_multiply.v",
    "rtl/replica_multiply.v",
    "rtl/product_buffer.v",
    "rtl/product_file.v",
    "rtl/mbist_control.v",
    "rtl/mbist_compare.v",
    "rtl/sram_observe.v",
    "rtl/gen/twiddle_rom_*.v",
    "rtl/ihp/clock_gate.v",
    "rtl/ihp/mem_1p_512x32.v",
    "rtl/ihp/mem_2p_256x32.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.5,
      "target_ns": 7.5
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
      "tb/pc_engine_tb.sv"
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
      "+test=workload",
      "+test=mbist"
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
