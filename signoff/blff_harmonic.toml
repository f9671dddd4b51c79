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

# 100 MHz grade: the same constraints with clk_core at 10.0 ns
[[mode]]
name = "func_fast"
sdc = ["constraints/blff_harmonic.sdc"]
vars = { MODE = "func_fast" }

[[mode]]
name = "scan_shift"
sdc = ["constraints/blff_harmonic.sdc"]
vars = { MODE = "scan_shift" }

# capture cycle of scan test: scan_en low, every path on the test clock, at every corner
[[mode]]
name = "scan_capture"
sdc = ["constraints/blff_harmonic.sdc"]
vars = { MODE = "scan_capture" }
corners = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]

# Port budgets, from the top's registers across the partition boundary
[[timing.port]]
name = ["smp_*", "nco_phase", "cfg_*", "sched_bp_load", "sched_advance", "sched_frac", "sched_frame", "sched_restart"]
modes = ["func"]
input_ns = [0.5, 6.5]

# breakpoint data from the gain SRAM, which drives it after the falling edge
[[timing.port]]
name = ["sched_bp_data"]
modes = ["func"]
input_ns = [6.5, 9.0]

# contribution to the summer
[[timing.port]]
name = ["contrib_*"]
modes = ["func"]
output_ns = [0.0, 6.5]

# scan ports, held by case analysis in func
[[timing.port]]
name = ["scan_in", "scan_en"]
modes = ["func"]
input_ns = [0.5, 6.5]

[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_ns = [0.0, 6.5]

# the same budgets at 10.0 ns in the 100 MHz grade
[[timing.port]]
name = ["smp_*", "nco_phase", "cfg_*", "sched_bp_load", "sched_advance", "sched_frac", "sched_frame", "sched_restart"]
modes = ["func_fast"]
input_ns = [0.5, 4.5]

[[timing.port]]
name = ["sched_bp_data"]
modes = ["func_fast"]
input_ns = [4.8, 7.4]

[[timing.port]]
name = ["contrib_*"]
modes = ["func_fast"]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["scan_in", "scan_en"]
modes = ["func_fast"]
input_ns = [0.5, 4.5]

[[timing.port]]
name = ["scan_out"]
modes = ["func_fast"]
output_ns = [0.0, 4.5]

# every port at the top's scan budget while shifting and in the capture cycle
[[timing.port]]
name = ["*"]
modes = ["scan_shift", "scan_capture"]
input_ns = [0.5, 20.0]
output_ns = [0.0, 20.0]

# drivers and loads as at the top's ports
[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

# scan flops and chains come in after the floorplan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# the partition's reset is asynchronous and released by its own synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "func_fast"]
reason = "the top's core reset, asserted without a clock and released by blff_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["scan_shift"]
reason = "test_mode passes rst_n straight to the flops while shifting, and the tester holds it inactive"

# macros of the top, which the top's testbench brings in around the partition
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[macro]]
name = "blff_pll"
lef = "views/pll/blff_pll.lef"
lib = { slow = "views/pll/blff_pll_ss_100C_1v60.lib", typical = "views/pll/blff_pll_tt_025C_1v80.lib", fast = "views/pll/blff_pll_ff_n40C_1v95.lib" }
model = ["views/pll/blff_pll_model.sv"]

# partition testbench: the pins driven by the partition interface timing, every contribution against the model
[[extra_bench]]
top = "blff_harmonic_tb"
files = ["tb/blff_harmonic_tb.sv"]
plusargs = ["+test=partition_traffic", "+test=partition_edges"]

# power recovery of release 1.6: the partition's workload power
[[goal]]
figure = "power_mw"
max = 6.75

# setup margin at 100 MHz that covers the flat run on the kit's maximum RC
[[goal]]
figure = "setup_slack_func_fast_ss_100C_1v60_ns"
min = 0.30
