{
  "top": "blff_top",
  "files": [
    "rtl/blff_pkg.sv",
    "rtl/blff_sync.sv",
    "rtl/blff_reset_sync.sv",
    "rtl/blff_clock_gate.sv",
    "rtl/blff_sine_table.sv",
    "rtl/blff_sincos.sv",
    "rtl/blff_demod.sv",
    "rtl/blff_cic.sv",
    "rtl/blff_frame_mac.sv",
    "rtl/blff_rotator.sv",
    "rtl/blff_remod.sv",
    "rtl/blff_harmonic.sv",
    "rtl/blff_clock_mux.sv",
    "rtl/blff_sram_256x32.sv",
    "rtl/blff_pll.sv",
    "rtl/blff_phase_accum.sv",
    "rtl/blff_sequencer.sv",
    "rtl/blff_drive_summer.sv",
    "rtl/blff_table_station.sv",
    "rtl/blff_reg_port.sv",
    "rtl/blff_top.sv"
  ],
  "inc": [
    "rtl/schedule_256"
  ],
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
      "tb/blff_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases_256"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +then=ramp_end +cases=tests/cases_256",
      "+test=registers +then=bp_last +cases=tests/cases_256",
      "+test=schedule +then=trigger_edge +cases=tests/cases_256",
      "+test=harmonics +then=limits +cases=tests/cases_256",
      "+test=saturation +then=drive_status +cases=tests/cases_256",
      "+test=filter +then=window_edges +cases=tests/cases_256",
      "+test=reset_core +cases=tests/cases_256",
      "+test=reset_reg +cases=tests/cases_256",
      "+test=pll_lock +then=speed_grade +cases=tests/cases_256",
      "+test=collision +cases=tests/cases_256",
      "+test=restart +then=long_ramp +cases=tests/cases_256",
      "+test=test_mode +cases=tests/cases_256"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/blff_model.py",
  "macros": [
    "blff_harmonic",
    "blff_pll",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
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
