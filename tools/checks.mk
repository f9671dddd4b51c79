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

# simulate_miss TOP FILE_LIST PLUSARGS LOG MESSAGE: a run listed as a miss, which must still fail with MESSAGE
define simulate_miss
	$(SIM) sim -f $(2) --top $(1) $(3) > $(4) 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q '$(5)' $(4); then echo "listed miss, failing as listed: $(3)"; \
	elif [ $$status -eq 0 ]; then echo "listed miss now passes: $(3)"; exit 1; \
	else grep -v 'warning' $(4) | tail -20; echo "listed miss failed otherwise: $(3)"; exit 1; fi
endef

# Threads of a run from a file list
SIM_THREADS := 4

# simulate_list TOP FILE_LIST LOG: a four-state run of a file list, passed only on exit 0, the testbench's PASS
# line and no ERROR line
define simulate_list
	$(SIM) sim --threads $(SIM_THREADS) -f $(2) --top $(1) > $(3) 2>&1 || { grep -v 'warning' $(3) | tail -30; exit 1; }
	@grep -q ', PASS$$' $(3) || { grep -v 'warning' $(3) | tail -30; echo "no PASS line in $(3)"; exit 1; }
	@! grep -q 'ERROR' $(3) || { grep 'ERROR' $(3) | head -20; echo "ERROR lines in $(3)"; exit 1; }
	@grep -v 'warning' $(3) | tail -2
endef

# simulate_bad TOP FILE_LIST LOG MESSAGE: the same run on a bad input, passed only where it fails with MESSAGE
# and prints no PASS line
define simulate_bad
	$(SIM) sim --threads $(SIM_THREADS) -f $(2) --top $(1) > $(3) 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q '$(4)' $(3) && ! grep -q ', PASS$$' $(3); then grep -m 3 '$(4)' $(3); \
	elif [ $$status -eq 0 ]; then grep -v 'warning' $(3) | tail -4; echo "bad input passed: $(2)"; exit 1; \
	else grep -v 'warning' $(3) | tail -20; echo "bad input failed otherwise: $(2)"; exit 1; fi
endef
