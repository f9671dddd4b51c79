# Simulator runs of the project's own checks

# Netlist runs take the kit's functional cell models without timing
SIM_CELL_MODELS := -DFUNCTIONAL -DUNIT_DELAY= \
  -v $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
  -v $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
SIM_NETLIST_FLAGS := -nospecify

# simulate TOP FILES LOG: one four-state run, passed only on exit 0 and the testbench's PASS line
define simulate
	$(SIM) sim --top $(1) $(2) > $(3) 2>&1 || { grep -v 'warning' $(3) | tail -30; exit 1; }
	@grep -q ', PASS$$' $(3) || { grep -v 'warning' $(3) | tail -30; echo "no PASS line in $(3)"; exit 1; }
	@grep -v 'warning' $(3) | tail -4
endef
