# Harmonic partition: implementation settings for sign-off
include = "signoff/blff_harmonic.limits.toml"
design = "designs/blff_harmonic.json"

[files]
synth = "build/harmonic/synth/blff_harmonic.v"
def = "build/harmonic/final/blff_harmonic.def"
gds = "build/harmonic/final/blff_harmonic.gds"

# modes: one SDC, the mode passed as a variable
[[mode]]
name = "func"
sdc = ["constraints/blff_harmonic.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "scan_shift"
sdc = ["constraints/blff_harmonic.sdc"]
vars = { MODE = "scan_shift" }
