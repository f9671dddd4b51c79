# Top level: implementation settings for sign-off
include = "signoff/blff_top.limits.toml"
design = "designs/blff_top.json"
patience = 3

[files]
synth = "build/top/synth/blff_top.v"
def = "build/top/final/blff_top.def"
gds = "build/top/final/blff_top.gds"

# modes: one SDC, the mode passed as a variable
[[mode]]
name = "func"
sdc = ["constraints/blff_top.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "scan_shift"
sdc = ["constraints/blff_top.sdc"]
vars = { MODE = "scan_shift" }

# PLL black box, views written from its data sheet
[[macro]]
name = "blff_pll"
lef = "views/pll/blff_pll.lef"
lib = { slow = "views/pll/blff_pll_ss_100C_1v60.lib", typical = "views/pll/blff_pll_tt_025C_1v80.lib", fast = "views/pll/blff_pll_ff_n40C_1v95.lib" }
model = ["views/pll/blff_pll_model.sv"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

# hardened partition, views from its own flow
[[macro]]
name = "blff_harmonic"
lef = "build/harmonic/views/blff_harmonic.lef"
gds = "build/harmonic/final/blff_harmonic.gds"
lib = { slow = "build/harmonic/views/blff_harmonic_ss_100C_1v60.lib", typical = "build/harmonic/views/blff_harmonic_tt_025C_1v80.lib", fast = "build/harmonic/views/blff_harmonic_ff_n40C_1v95.lib" }
