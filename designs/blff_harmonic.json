{
  "top": "blff_harmonic",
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
    "rtl/blff_harmonic.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "blff_tb",
    "instance": "dut.u_harm0",
    "files": [
      "rtl/blff_clock_mux.sv",
      "rtl/blff_sram_512x32.sv",
      "rtl/blff_pll.sv",
      "rtl/blff_phase_accum.sv",
      "rtl/blff_sequencer.sv",
      "rtl/blff_drive_summer.sv",
      "rtl/blff_reg_port.sv",
      "rtl/blff_top.sv",
      "tb/blff_tb.sv"
    ],
    "inc": [
      "rtl/schedule_512"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +period_of=core",
      "+test=registers +period_of=core",
      "+test=schedule +period_of=core",
      "+test=harmonics +then=limits +period_of=core",
      "+test=saturation +period_of=core",
      "+test=filter +period_of=core",
      "+test=reset_core +period_of=core",
      "+test=reset_reg +period_of=core",
      "+test=pll_lock +period_of=core",
      "+test=collision +period_of=core",
      "+test=restart +then=long_ramp +period_of=core",
      "+test=test_mode +period_of=core"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/blff_model.py",
  "macros": [],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/blff_harmonic.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
