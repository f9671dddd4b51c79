// File list of the SEQ_STATUS testbench of blff_top
-DFUNCTIONAL
-DUNIT_DELAY=
rtl/blff_pkg.sv
+incdir+rtl/schedule_512
-y rtl
+libext+.sv
views/pll/blff_pll_model.sv
-v ${PDK_ROOT}/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
-v ${PDK_ROOT}/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v
-v ${PDK_ROOT}/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
tests/seq_status/blff_seq_status_tb.sv
