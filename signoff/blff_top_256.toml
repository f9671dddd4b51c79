# Derivative top level with 256-word schedules: implementation settings for sign-off
include = "signoff/blff_top_256.limits.toml"
design = "designs/blff_top_256.json"
patience = 3

[files]
synth = "build/top_256/synth/blff_top.v"
def = "build/top_256/final/blff_top.def"
gds = "build/top_256/final/blff_top.gds"

# modes: one SDC, the mode passed as a variable
[[mode]]
name = "func"
sdc = ["constraints/blff_top.sdc"]
vars = { MODE = "func" }

# 100 MHz grade: the same constraints with clk_core at 10.0 ns
[[mode]]
name = "func_fast"
sdc = ["constraints/blff_top.sdc"]
vars = { MODE = "func_fast" }

[[mode]]
name = "scan_shift"
sdc = ["constraints/blff_top.sdc"]
vars = { MODE = "scan_shift" }

# capture cycle of scan test: scan_en low, the clk_core and clk_reg flops on one test clock, at every corner
[[mode]]
name = "scan_capture"
sdc = ["constraints/blff_top.sdc"]
vars = { MODE = "scan_capture" }
corners = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]

# PLL black box, views written from its data sheet
[[macro]]
name = "blff_pll"
lef = "views/pll/blff_pll.lef"
lib = { slow = "views/pll/blff_pll_ss_100C_1v60.lib", typical = "views/pll/blff_pll_tt_025C_1v80.lib", fast = "views/pll/blff_pll_ff_n40C_1v95.lib" }
model = ["views/pll/blff_pll_model.sv"]

# the kit's SRAM with a run-time copy of its LEF that states a gate area on each input pin,
# which the kit's LEF does not, so that the antenna check measures the nets into them
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/top_256/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# hardened partition, views from its own flow
[[macro]]
name = "blff_harmonic"
lef = "build/harmonic/views/blff_harmonic.lef"
gds = "build/harmonic/final/blff_harmonic.gds"
lib = { slow = "build/harmonic/views/blff_harmonic_ss_100C_1v60.lib", typical = "build/harmonic/views/blff_harmonic_tt_025C_1v80.lib", fast = "build/harmonic/views/blff_harmonic_ff_n40C_1v95.lib" }

# SRAM pins whose 0.04 ns slew limit no cell meets
[[timing.macro_pin]]
name = ["u_sram_*.u_macro/addr0", "u_sram_*.u_macro/addr1", "u_sram_*.u_macro/wmask0"]
reason = "the SRAM view limits its address and mask pins to 0.04 ns, which no cell meets; the constraints hold the design to 0.5 ns, the view's own limit for its other inputs"

# core reset into the partitions, each of which releases it through its own synchronizer
[[crossing]]
scheme = "other"
from = ["core_rst_n", "u_pll.locked"]
to = ["u_harm*.rst_n"]
modes = ["func", "func_fast"]
reason = "each partition releases its asynchronous reset through its own blff_reset_sync, which the partition's own sign-off judges as a reset crossing"

# asynchronous resets into the top's reset synchronizers
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n", "u_pll.locked"]
to = ["u_core_reset_sync.*", "u_reg_reset_sync.*"]
modes = ["func", "func_fast"]
reason = "asynchronous resets, asserted at once and released through the two-flop blff_reset_sync of their clock, u_core_reset_sync for clk_core (the lock is part of the core reset) and u_reg_reset_sync for clk_reg"

# the core reset into the ready flag of the register port
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "u_pll.locked"]
to = ["u_regs.u_ready_sync.*"]
stages = 3
modes = ["func", "func_fast"]
reason = "the core reset clears the ready flag's two-flop synchronizer at once, however short the reset, and the flag reaches the handshake and STATUS only through the flop u_regs.core_ready, which reg_rst_n resets, so one flop alone samples its asynchronous fall"

# the PLL lock into STATUS
[[crossing]]
scheme = "synchroniser"
from = ["u_pll.locked"]
to = ["u_regs.u_lock_sync.*"]
modes = ["func", "func_fast"]
reason = "the lock changes at no clock edge and reaches the STATUS register only through the two-flop blff_sync chain u_regs.u_lock_sync"

# the PLL lock in the capture cycle, where test_mode keeps it out of the core reset
[[crossing]]
scheme = "synchroniser"
from = ["u_pll.locked"]
modes = ["scan_capture"]
reason = "the lock changes at no clock edge and reaches the STATUS register only through the two-flop blff_sync chain u_regs.u_lock_sync, clocked by the test clock in capture; test_mode masks it from the core reset"

# register port handshake between clk_reg and clk_core
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.xfer_req", "u_regs.xfer_ack", "u_regs.armed"]
reason = "request, acknowledge and core ready are levels that cross through two-flop blff_sync stages"

# held address, data and read data, stable while the handshake crosses
# The DRIVE_STATUS clear strobes are decoded from the held address and data in clk_core,
# as the other core registers are, and its read value reaches clk_reg only through core_rdata.
[[crossing]]
scheme = "qualified"
from = ["u_regs.hold_addr", "u_regs.hold_wdata", "u_regs.hold_we"]
reason = "the host's access is held in registers without reset before the request rises, and the core takes it into the request ring's launch registers, the core registers and the DRIVE_STATUS clear strobes only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_rdata"]
reason = "the core's read data, DRIVE_STATUS included, is held before the acknowledge rises, and clk_reg takes it only once the synchronized acknowledge is seen"

[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func", "func_fast"]
reason = "scan inputs are static in functional operation and reach only scan data inputs"

# scan flops and chains come in during the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flops are swapped for scan flops before placement and stitched after global placement"

# every port at the scan ports' 20 ns budgets in the capture cycle, on the test clock
[[timing.port]]
name = ["*"]
modes = ["scan_capture"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# every case at the 4:1 ratio of the 100 MHz grade, clk_core at 10.0 ns against reg_clk at 40 ns
# registers is left out, and drive_status runs alone: their aimed accesses are planned for three
# core cycles to one clk_reg cycle. At 4:1 the aimed SEQ_STATUS read of registers comes too late,
# and the ends of the drive_status bursts share one phase against clk_reg, so its aimed clears
# meet a last clipped word only at some phases (alone they do, after saturation they do not).
# speed_grade makes both kinds of aimed access at 4:1. The derivative's own cases follow
# runs that have no second test here, bp_last after saturation since registers is left out.
[[extra_bench]]
top = "blff_tb"
files = ["tb/blff_tb.sv"]
plusargs = [
  "+test=workload +then=ramp_end +period_of=core +period_ns=10.0 +cases=tests/cases_256",
  "+test=schedule +then=trigger_edge +period_of=core +period_ns=10.0 +cases=tests/cases_256",
  "+test=harmonics +then=limits +period_of=core +period_ns=10.0 +cases=tests/cases_256",
  "+test=saturation +then=bp_last +period_of=core +period_ns=10.0 +cases=tests/cases_256",
  "+test=drive_status +period_of=core +period_ns=10.0 +cases=tests/cases_256",
  "+test=filter +then=window_edges +period_of=core +period_ns=10.0 +cases=tests/cases_256",
  "+test=reset_core +period_of=core +period_ns=10.0 +cases=tests/cases_256",
  "+test=reset_reg +period_of=core +period_ns=10.0 +cases=tests/cases_256",
  "+test=pll_lock +then=speed_grade +period_of=core +period_ns=10.0 +cases=tests/cases_256",
  "+test=collision +period_of=core +period_ns=10.0 +cases=tests/cases_256",
  "+test=restart +then=long_ramp +period_of=core +period_ns=10.0 +cases=tests/cases_256",
  "+test=test_mode +period_of=core +period_ns=10.0 +cases=tests/cases_256",
]

# power recovery of release 1.6: the top's own cells, and the top with its
# partitions at their goal, the SRAMs gated and the macros' fixed figures
[[goal]]
figure = "own_cells_power_mw"
value = "clock_power_mw + sequential_power_mw + combinational_power_mw"
max = 7.90

[[goal]]
figure = "power_mw"
max = 65.5
