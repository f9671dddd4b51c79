-DFUNCTIONAL
-DUNIT_DELAY=
rtl/blff_pkg.sv
-y rtl
+libext+.sv
views/pll/blff_pll_model.sv
-v ${PDK_ROOT}/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v
-v ${PDK_ROOT}/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
tests/reset_x/blff_reset_x_tb.sv
