{
  "top": "blff_top",
  "files": [
    "build/trigger_edge/src/rtl/blff_pkg.sv",
    "build/trigger_edge/src/rtl/blff_sync.sv",
    "build/trigger_edge/src/rtl/blff_reset_sync.sv",
    "build/trigger_edge/src/rtl/blff_clock_gate.sv",
    "build/trigger_edge/src/rtl/blff_sine_table.sv",
    "build/trigger_edge/src/rtl/blff_sincos.sv",
    "build/trigger_edge/src/rtl/blff_demod.sv",
    "build/trigger_edge/src/rtl/blff_cic.sv",
    "build/trigger_edge/src/rtl/blff_frame_mac.sv",
    "build/trigger_edge/src/rtl/blff_rotator.sv",
    "build/trigger_edge/src/rtl/blff_remod.sv",
    "build/trigger_edge/src/rtl/blff_harmonic.sv",
    "build/trigger_edge/src/rtl/blff_clock_mux.sv",
    "build/trigger_edge/src/rtl/blff_sram_512x32.sv",
    "build/trigger_edge/src/rtl/blff_pll.sv",
    "build/trigger_edge/src/rtl/blff_phase_accum.sv",
    "build/trigger_edge/src/rtl/blff_sequencer.sv",
    "build/trigger_edge/src/rtl/blff_drive_summer.sv",
    "build/trigger_edge/src/rtl/blff_table_station.sv",
    "build/trigger_edge/src/rtl/blff_reg_port.sv",
    "build/trigger_edge/src/rtl/blff_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pll_ref_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "reg_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "test_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "blff_tb",
    "files": [
      "build/trigger_edge/src/tb/blff_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/trigger_edge/src/tests/cases"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=build/trigger_edge/src/tests/cases",
      "+test=registers +cases=build/trigger_edge/src/tests/cases",
      "+test=schedule +then=trigger_edge +cases=build/trigger_edge/src/tests/cases",
      "+test=harmonics +cases=build/trigger_edge/src/tests/cases",
      "+test=saturation +then=drive_status +cases=build/trigger_edge/src/tests/cases",
      "+test=filter +cases=build/trigger_edge/src/tests/cases",
      "+test=reset_core +cases=build/trigger_edge/src/tests/cases",
      "+test=reset_reg +cases=build/trigger_edge/src/tests/cases",
      "+test=pll_lock +cases=build/trigger_edge/src/tests/cases",
      "+test=collision +cases=build/trigger_edge/src/tests/cases",
      "+test=restart +cases=build/trigger_edge/src/tests/cases",
      "+test=test_mode +cases=build/trigger_edge/src/tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/trigger_edge/src/model/blff_model.py",
  "macros": [
    "blff_harmonic",
    "blff_pll",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/blff_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_drive_words_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
