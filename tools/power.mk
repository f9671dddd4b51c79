# Simulation runs of the power breakdown

# power_rtl_run FILES LOG [PLUSARGS]: four-state workload run on the RTL, with the probe counters bound in
define power_rtl_run
	$(SIM) sim --top blff_tb --threads 2 $(1) +test=workload $(3) > $(2) 2>&1 || { grep -v 'warning' $(2) | tail -30; exit 1; }
	@grep -q '^BENCH PASS' $(2) || { grep -v 'warning' $(2) | tail -30; echo "no BENCH PASS in $(2)"; exit 1; }
	@grep -c '^POWER ' $(2) | sed 's/$$/ probe counts/'
endef

# power_gate_run FILES DIR [PLUSARGS]: compiled workload run on the routed netlists, its activity written as DIR/workload.saif
# The compiled form writes SAIF, where the four-state run writes only a whole VCD of the design.
define power_gate_run
	rm -rf $(2)/obj $(2)/workload.saif && mkdir -p $(2)
	$(SIM) verilate --binary --timing --trace-saif --trace-underscore --x-initial unique --x-assign unique \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD --timescale 1ns/1ps \
	  --top-module blff_tb -j 4 --Mdir $(2)/obj -o bench $(1) > $(2)/build.log 2>&1 \
	  || { tail -30 $(2)/build.log; exit 1; }
	$(2)/obj/bench +test=workload $(3) +verilator+seed+1 +verilator+rand+reset+2 +activity_file=$(2)/workload.saif.new \
	  > $(2)/run.log 2>&1 || { grep -v 'Writing\|Reading' $(2)/run.log | tail -30; exit 1; }
	@grep -q '^BENCH PASS' $(2)/run.log || { grep -v 'Writing\|Reading' $(2)/run.log | tail -30; echo "no BENCH PASS in $(2)/run.log"; exit 1; }
	mv $(2)/workload.saif.new $(2)/workload.saif
	@grep -E 'FIGURE cycles|BENCH PASS' $(2)/run.log
endef
