{
  "top": "vanderhoof_txm",
  "files": [
    "rtl/txm_pkg.sv",
    "rtl/txm_butterfly.sv",
    "rtl/txm_cdc_fifo.sv",
    "rtl/txm_clipper.sv",
    "rtl/txm_clock_gate.sv",
    "rtl/txm_config.sv",
    "rtl/txm_flush_sync.sv",
    "rtl/txm_input_parser.sv",
    "rtl/txm_limiter.sv",
    "rtl/txm_limiter_lane.sv",
    "rtl/txm_mapper.sv",
    "rtl/txm_polyphase_filter.sv",
    "rtl/txm_reset_sync.sv",
    "rtl/txm_rsqrt_rom.sv",
    "rtl/txm_sample_output.sv",
    "rtl/txm_scheduler.sv",
    "rtl/txm_slot_grid.sv",
    "rtl/txm_sram_256x32.sv",
    "rtl/txm_sram_512x32.sv",
    "rtl/txm_sync.sv",
    "rtl/txm_tone_constrainer.sv",
    "rtl/txm_transform.sv",
    "rtl/txm_twiddle_rom.sv",
    "rtl/vanderhoof_txm.sv"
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
      "+test=settings_banks",
      "+test=underrun",
      "+test=enable",
      "+test=coefficient_window",
      "+test=reset_core_fifo",
      "+test=reset_coder",
      "+test=reset_both",
      "+test=strobe",
      "+test=malformed",
      "+test=narrow",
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
