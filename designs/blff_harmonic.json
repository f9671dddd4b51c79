{
  "top": "blff_harmonic",
  "files": [
    "rtl/blff_pkg.sv",
    "rtl/blff_sync.sv",
    "rtl/blff_reset_sync.sv",
    "rtl/blff_clock_gate.sv",
    "rtl/blff_harmonic.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 13.333, "target_ns": 13.333}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": null,
  "spec": "doc/specification.rst",
  "model": "model/blff_model.py",
  "macros": [],
  "platform": "sky130hd",
  "flow": {"config": "Makefile", "sdc": ["constraints/blff_harmonic.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
