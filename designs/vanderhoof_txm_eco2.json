{
  "top": "vanderhoof_txm",
  "files": [
    "build/vanderhoof_txm_eco2/src/rtl/txm_pkg.sv",
    "build/vanderhoof_txm_eco2/src/rtl/txm_butterfly.sv",
    "build/vanderhoof_txm_eco2/src/rtl/txm_cdc_fifo.sv",
    "build/vanderhoof_txm_eco2/src/rtl/txm_clipper.sv",
    "build/vanderhoof_txm_eco2/src/rtl/txm_clock_gate.sv",
    "build/vanderhoof_txm_eco2/src/rtl/txm_config.sv",
    "build/vanderhoof_txm_eco2/src/rtl/txm_flush_sync.sv",
    "build/vanderhoof_txm_eco2/src/rtl/txm_input_parser.sv",
    "build/vanderhoof_txm_eco2/src/rtl/txm_level_add.sv",
    "build/vanderhoof_txm_eco2/src/rtl/txm_level_reduce.sv",
    "build/vanderhoof_txm_eco2/src/rtl/txm_limiter.sv",
    "build/vanderhoof_txm_eco2/src/rtl/txm_limiter_lane.sv",
    "build/vanderhoof_txm_eco2/src/rtl/txm_mapper.sv",
    "build/vanderhoof_txm_eco2/src/rtl/txm_polyphase_filter.sv",
    "build/vanderhoof_txm_eco2/src/rtl/txm_reset_sync.sv",
    "build/vanderhoof_txm_eco2/src/rtl/txm_rsqrt_rom.sv",
    "build/vanderhoof_txm_eco2/src/rtl/txm_sample_output.sv",
    "build/vanderhoof_txm_eco2/src/rtl/txm_scheduler.sv",
    "build/vanderhoof_txm_eco2/src/rtl/txm_slot_grid.sv",
    "build/vanderhoof_txm_eco2/src/rtl/txm_sram_256x32.sv",
    "build/vanderhoof_txm_eco2/src/rtl/txm_sram_512x32.sv",
    "build/vanderhoof_txm_eco2/src/rtl/txm_sync.sv",
    "build/vanderhoof_txm_eco2/src/rtl/txm_tone_constrainer.sv",
    "build/vanderhoof_txm_eco2/src/rtl/txm_transform.sv",
    "build/vanderhoof_txm_eco2/src/rtl/txm_twiddle_rom.sv",
    "build/vanderhoof_txm_eco2/src/rtl/vanderhoof_txm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 12.626,
      "target_ns": 12.626
    },
    {
      "port": "coder_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "coder_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vanderhoof_txm_tb",
    "files": [
      "tb/vanderhoof_txm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=level_carriers",
      "+test=level_change",
      "+test=level_enable",
      "+test=level_reset",
      "+test=level_limits",
      "+test=settings_banks",
      "+test=enable",
      "+test=coefficient_window",
      "+test=reset_core_fifo",
      "+test=reset_both",
      "+test=limits"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/txm_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/vanderhoof_txm/setup.tcl",
    "sdc": [
      "constraints/vanderhoof_txm.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_carrier_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
