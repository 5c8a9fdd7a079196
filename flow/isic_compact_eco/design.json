{
  "top": "isic",
  "files": [
    "build/isic_compact_eco/src/rtl/isic_pkg.sv",
    "build/isic_compact_eco/src/rtl/isic.sv",
    "build/isic_compact_eco/src/rtl/isic_butterfly.sv",
    "build/isic_compact_eco/src/rtl/isic_clock_gate.sv",
    "build/isic_compact_eco/src/rtl/isic_cmul.sv",
    "build/isic_compact_eco/src/rtl/isic_convolver.sv",
    "build/isic_compact_eco/src/rtl/isic_correction.sv",
    "build/isic_compact_eco/src/rtl/isic_decision_in.sv",
    "build/isic_compact_eco/src/rtl/isic_delay_flops.sv",
    "build/isic_compact_eco/src/rtl/isic_delay_regfile.sv",
    "build/isic_compact_eco/src/rtl/isic_delay_sram.sv",
    "build/isic_compact_eco/src/rtl/isic_engine.sv",
    "build/isic_compact_eco/src/rtl/isic_engine_feed.sv",
    "build/isic_compact_eco/src/rtl/isic_engine_stage.sv",
    "build/isic_compact_eco/src/rtl/isic_mac.sv",
    "build/isic_compact_eco/src/rtl/isic_reg_port.sv",
    "build/isic_compact_eco/src/rtl/isic_regs.sv",
    "build/isic_compact_eco/src/rtl/isic_reset_sync.sv",
    "build/isic_compact_eco/src/rtl/isic_sample_buffer.sv",
    "build/isic_compact_eco/src/rtl/isic_sample_in.sv",
    "build/isic_compact_eco/src/rtl/isic_sequencer.sv",
    "build/isic_compact_eco/src/rtl/isic_sram_2p.sv",
    "build/isic_compact_eco/src/rtl/isic_sram_sp.sv",
    "build/isic_compact_eco/src/rtl/isic_stream_in.sv",
    "build/isic_compact_eco/src/rtl/isic_sync.sv",
    "build/isic_compact_eco/src/rtl/isic_tail_buffer.sv",
    "build/isic_compact_eco/src/rtl/isic_tap_buffer.sv",
    "build/isic_compact_eco/src/rtl/isic_tap_in.sv",
    "build/isic_compact_eco/src/rtl/isic_tone_out.sv",
    "build/isic_compact_eco/src/rtl/isic_twiddle.sv",
    "build/isic_compact_eco/src/rtl/isic_twiddle_w256.sv",
    "build/isic_compact_eco/src/rtl/isic_w16.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "isic_tb",
    "files": [
      "build/isic_compact_eco/src/tb/isic_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=loop +symbols=3",
      "+test=live",
      "+test=order",
      "+test=errors",
      "+test=deadline",
      "+test=reset_core +symbols=3",
      "+test=reset_reg",
      "+test=reset_both +seed=7",
      "+test=backpressure +seed=3",
      "+test=gate_freeze",
      "+test=regs"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/isic_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeram7_256x32",
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/isic_compact/settings.tcl",
    "sdc": [
      "constraints/isic_compact_eco/isic_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
