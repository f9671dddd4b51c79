# Top level with the drive saturation ECO (release 1.1): implementation settings for sign-off
# The function's part stands here first. The ECO's layout adds [frozen], its goals
# and the layout's [files] (def, gds) below, once the routed ECO database exists.
include = "signoff/blff_top.limits.toml"
design = "designs/blff_top_drive_saturation.json"
patience = 3

# Patched sources and their synthesis come from eco/source.mk (eco-src, eco-synth)
[files]
synth = "build/eco/synth/blff_top.v"
def = "build/eco/final/blff_top.def"
gds = "build/eco/final/blff_top.gds"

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

# hardened partition, views from its own flow, unchanged by the ECO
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
modes = ["func"]
reason = "each partition releases its asynchronous reset through its own blff_reset_sync, which the partition's own sign-off judges as a reset crossing"

# asynchronous resets and the PLL lock into the top's synchronizers
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n", "u_pll.locked"]
modes = ["func"]
reason = "asynchronous resets, asserted at once and released through blff_reset_sync, the core reset by u_core_reset_sync in the west region, whose output each port-0 station and the summer release again through a clk_core synchronizer of their own; the lock is part of the core reset, and reaches STATUS through a blff_sync chain"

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
modes = ["func"]
reason = "scan inputs are static in functional operation and reach only scan data inputs"

# scan flops and chains come in during the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flops are swapped for scan flops before placement and stitched after global placement"

# The ECO's layout starts from the released routed top
# The new registers join the clock tree. The other names are the released
# cells that the patch left without a load and removed, as make eco-patch lists
# them in build/eco/reports/eco_removed.txt, less its antenna diodes, whose
# names the ECO's antenna repair gives to new diodes.
[frozen]
start = "build/top/final/blff_top.def"
keep = ["ports", "pins", "outline", "placement", "clock_tree"]
except = [
  "u_summer.clip_*", "u_regs.clear_*",
  "_03906_", "_03921_", "_03922_", "_03923_", "_03924_", "_03930_",
  "_03931_", "_03949_", "_03950_", "_03952_", "_03953_", "_03954_",
  "_03955_", "_03956_", "_03957_", "_03958_", "_03960_", "_03961_",
  "_03962_", "_03963_", "_03964_", "_03965_", "_03966_", "_03967_",
  "_03968_", "_03969_", "_03970_", "_03971_", "_03974_", "_03975_",
  "_03976_", "_03977_", "_03978_", "_03979_", "_03981_", "_03982_",
  "_03983_", "_03984_", "_03985_", "_03986_", "_03987_", "_03988_",
  "_03990_", "_03991_", "_03992_", "_03993_", "_03994_", "_03995_",
  "_03996_", "_03997_", "_03998_", "_03999_", "_04000_", "_04001_",
  "_04002_", "_04003_", "_04004_", "_04005_", "_04006_", "_04007_",
  "_04008_", "_04009_", "_04010_", "_04017_", "_04018_", "_04038_",
  "_04039_", "_04042_", "_04045_", "_04046_", "_04048_", "_04049_",
  "_04050_", "_04051_", "_04052_", "_04053_", "_04054_", "_04055_",
  "_04056_", "_04057_", "_04058_", "_04059_", "_04060_", "_04061_",
  "_04062_", "_04063_", "_04064_", "_04065_", "_04066_", "_04067_",
  "_04068_", "_04070_", "_04071_", "_04072_", "_04073_", "_04074_",
  "_04075_", "_04076_", "_04078_", "_04079_", "_04080_", "_04081_",
  "_04083_", "_04084_", "_04086_", "_04087_", "_04089_", "_04090_",
  "_04091_", "_04092_", "_04094_", "_04096_", "_04097_", "_04098_",
  "_04099_", "_04100_", "_04101_", "_04102_", "_04103_", "_04104_",
  "_04105_", "_04106_", "_04107_", "_04108_", "_04109_", "_04110_",
  "_04111_", "_04112_", "_04113_", "_04115_", "_04116_", "_04119_",
  "_04120_", "_04121_", "_04123_", "_04124_", "_04127_", "_04130_",
  "_04132_", "_04133_", "_04136_", "_04139_", "_04142_", "_04151_",
  "_04153_", "_04207_", "_06361_", "_06362_", "_06363_", "_06488_",
  "_06489_", "_06491_", "antbuf15771", "antbuf15781", "antbuf15791", "antbuf15799",
  "antbuf15801", "antbuf15803", "antbuf15805", "antbuf15809", "antbuf15845", "antbuf15853",
  "antbuf15855", "antbuf15857", "load_slew12607", "load_slew15477", "load_slew15513", "load_slew15575",
  "load_slew15588", "load_slew16029", "load_slew16030", "load_slew16042", "load_slew16056", "load_slew8563",
  "load_slew8564", "load_slew8654", "load_slew8693", "load_slew8711", "load_slew8738", "load_slew8743",
  "load_slew8744", "load_slew8745", "load_slew8746", "load_slew8747", "load_slew8748", "load_slew8749",
  "load_slew8794", "load_slew8811", "rebuffer10899", "rebuffer10900", "rebuffer10901", "rebuffer13089",
  "rebuffer13816", "rebuffer13817", "rebuffer13849", "rebuffer13850", "rebuffer13851", "rebuffer1430",
  "rebuffer1729", "rebuffer1774", "rebuffer1778", "rebuffer1779", "rebuffer1781", "rebuffer1795",
  "rebuffer1798", "rebuffer3034", "rebuffer3036", "rebuffer3038", "rebuffer3047", "rebuffer3048",
  "rebuffer3051", "rebuffer3052", "rebuffer3054", "rebuffer3056", "rebuffer3058", "rebuffer3064",
  "rebuffer3066", "rebuffer3073", "rebuffer3078", "rebuffer3089", "rebuffer3092", "rebuffer3157",
  "rebuffer3160", "rebuffer3180", "rebuffer3182", "rebuffer3184", "rebuffer3185", "rebuffer3186",
  "rebuffer3187", "rebuffer3209", "rebuffer3211", "rebuffer3455", "rebuffer3733", "rebuffer3734",
  "rebuffer3739", "rebuffer3970", "rebuffer3971", "rebuffer3972", "rebuffer3973", "rebuffer3974",
  "rebuffer3976", "rebuffer3977", "rebuffer3979", "rebuffer3980", "rebuffer4003", "rebuffer4004",
  "rebuffer4005", "rebuffer4006", "rebuffer4007", "rebuffer4011", "rebuffer4012", "rebuffer4027",
  "rebuffer4028", "rebuffer4029", "rebuffer4030", "rebuffer4033", "rebuffer4036", "rebuffer4037",
  "rebuffer4038", "rebuffer4039", "rebuffer4040", "rebuffer4051", "rebuffer4052", "rebuffer4820",
  "rebuffer5240", "rebuffer5242", "rebuffer5675", "rebuffer5676", "rebuffer5679", "rebuffer5682",
  "rebuffer5683", "rebuffer5685", "rebuffer5686", "rebuffer5687", "rebuffer5688", "rebuffer5700",
  "rebuffer5936", "rebuffer5937", "rebuffer5938", "rebuffer5939", "rebuffer5940", "rebuffer5941",
  "rebuffer5942", "rebuffer5943", "rebuffer5989", "rebuffer6088", "rebuffer6089", "rebuffer6094",
  "rebuffer6095", "rebuffer6096", "rebuffer6097", "rebuffer9265", "rebuffer9589", "rebuffer9590",
  "rebuffer9591", "rebuffer9592", "rebuffer9593", "rebuffer9596", "rebuffer9597", "rebuffer9598",
  "rebuffer9599", "rebuffer9600", "rebuffer9601", "rebuffer9603", "rebuffer9684", "rebuffer9698",
  "rebuffer9725", "rebuffer9764", "rebuffer9765", "rebuffer9766", "rebuffer9767", "rebuffer9772",
  "rebuffer9773", "rebuffer9806", "rebuffer9807", "rebuffer9808",
]
reason = "release 1.1 adds DRIVE_STATUS as a layout ECO: the new registers hang on existing clock tree leaves, and the released gates that only the old read and handshake cones used are removed"

[[goal]]
figure = "cells_moved"
max = 0
