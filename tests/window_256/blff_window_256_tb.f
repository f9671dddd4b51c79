// File list of the window testbench of blff_top_256
-DFUNCTIONAL
-DUNIT_DELAY=
rtl/blff_pkg.sv
+incdir+rtl/schedule_256
-y rtl
+libext+.sv
views/pll/blff_pll_model.sv
-v ${PDK_ROOT}/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v
-v ${PDK_ROOT}/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v
-v ${PDK_ROOT}/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
tests/window_256/blff_window_256_tb.sv
