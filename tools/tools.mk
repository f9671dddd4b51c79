# Tools and their options

# Synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_THREADS := 4

# Effort by level: the partition's area sets its starting utilization, so it takes the longest search
SYNTH_EFFORT_blff_harmonic := max

# Place and route
PNR := laypnr
PNR_FLAGS := -exit -no_init -threads 4
# Router options of single steps, sourced by the flow where a step names them
export PNR_HOOKS := tools/hooks

# Simulation
SIM := poppy

# Equivalence
EQUIV := eqcheck
EQUIV_FLAGS :=

# Kit files read by every tool
KIT_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
LIB_SS := $(KIT_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
LIB_TT := $(KIT_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib
LIB_FF := $(KIT_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib
TECH_LEF := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
CELL_LEF := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef

# Cells that synthesis never chooses: probes, power-domain cells, latches, delay cells, and flops
# other than dfxtp, dfrtp and dfstp, whose scan twins the scan swap takes
SYNTH_DONT_USE := sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow* \
  sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* \
  sky130_fd_sc_hd__edf* sky130_fd_sc_hd__dfbb* sky130_fd_sc_hd__dfrbp* sky130_fd_sc_hd__dfsbp* \
  sky130_fd_sc_hd__dfxbp* sky130_fd_sc_hd__dfrtn* sky130_fd_sc_hd__dl*

# synthesize TOP RTL SDC OUT [BLACKBOXES] [MACRO_LIBS] [INCLUDES]
define synthesize
	SYNTH_TOP='$(1)' SYNTH_RTL='$(2)' SYNTH_SDC='$(3)' SYNTH_OUT='$(4)' \
	SYNTH_BLACKBOXES='$(5)' SYNTH_MACRO_LIBS='$(6)' SYNTH_INCLUDES='$(7)' SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_LIB='$(LIB_SS)' SYNTH_TECH_LEF='$(TECH_LEF)' SYNTH_CELL_LEF='$(CELL_LEF)' \
	SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_EFFORT='$(or $(SYNTH_EFFORT_$(1)),medium)' \
	$(SYNTH) --run-record $(4)/run.json $(SYNTH_SCRIPT) > $(4)/synth.log 2>&1 \
	  || { tail -30 $(4)/synth.log; exit 1; }
endef

# pnr SCRIPT LOG: runs one stage script of the router
define pnr
	$(PNR) $(PNR_FLAGS) $(1) > $(2) 2>&1 || { tail -40 $(2); exit 1; }
endef

comma := ,

# equivalence TOP RTL FOLDER NETLIST STAGES [MACRO_LIBS] [CLOCKS]
# The checker refuses linked paths and inputs in its own folder: it runs in the real folder, inputs in in/.
# The scan outputs leave the reference and the netlist (NETLIST with _noscan), and scan_en is held at 0.
# Macros are read from the Liberty files in MACRO_LIBS, copied into in/. CLOCKS lists every clock port,
# clk when empty. With several the checker needs control_rule: off, so pulses on clocks and resets and the
# crossings between the clocks go unchecked.
equivalence_clocks = $(or $(strip $(1)),clk)

define equivalence
	rm -rf $(3) && mkdir -p $(3)/in
	cp $(basename $(4))_noscan.v $(3)/in/netlist.v
	cp -r $(5) $(3)/in/stages
	$(if $(strip $(6)),cp $(6) $(3)/in/)
	$(SYNTH) ref --top $(1) --lib $(LIB_SS) $(addprefix --lib ,$(6)) --remove-port scan_out -o $(3)/in/ref.v \
	  --findings $(3)/in/ref.found $(2) > $(3)/ref.log 2>&1 || { tail -20 $(3)/ref.log; exit 1; }
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/netlist.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(1)'" \
	  "verilog_design2_top: '$(1)'" \
	  "liberty_files: ['$(LIB_SS)'$(foreach lib,$(6),, 'in/$(notdir $(lib))')]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['$(firstword $(call equivalence_clocks,$(7)))'$(foreach clock,$(wordlist 2,99,$(call equivalence_clocks,$(7))),, '$(clock)')]" \
	  $(if $(word 2,$(call equivalence_clocks,$(7))),"control_rule: off") \
	  "constants: {scan_en: 0, test_mode: 0}" \
	  "hints: ['in/stages']" \
	  "budget_wall_s: 1800" \
	  "threads: 4" \
	  "report_json: 'report.json'" \
	  "log_file: 'eqcheck.log'" > $(3)/job.yaml
	cd $$(realpath $(3)) && $(EQUIV) $(EQUIV_FLAGS) --config job.yaml > run.log 2>&1; \
	  status=$$?; tail -5 run.log; \
	  if [ $$status -ne 0 ]; then echo "equivalence not proved (exit $$status)"; exit 1; fi
endef

# equivalence_sources TOP RTL BLACKBOXES FOLDER NETLIST STAGES MACRO_LIBS CLOCKS [DIFFERS_AT] [HELD] [SETTLE]
# Proves NETLIST, a synthesis of other sources with no scan chain stitched yet, equal to RTL read as
# the reference, so the scan outputs stay in both. The modules in BLACKBOXES and the macros of MACRO_LIBS
# are compared at their pins, and CLOCKS lists every clock port. HELD gives the inputs held constant
# (scan_en: 0, test_mode: 0 when empty). SETTLE ticks of the first clock pass after power-up before the
# pins count (settle_ticks), for a reference whose clock gates load their latch on the first low phase. A second RTL can't be the candidate,
# because the checker refuses the reference's word cells there (exit 3, parameters on an instance).
# Without DIFFERS_AT only exit 0 passes. With DIFFERS_AT the proof must fail: only exit 1 passes, and
# only where every difference of the report lies at a compare point whose name matches the regular
# expression DIFFERS_AT (tools/first_difference.py). The diagnosis's suspects are printed and not judged,
# since the checker looks for them for a share of wall time and names fewer on a loaded machine.
define equivalence_sources
	rm -rf $(4) && mkdir -p $(4)/in
	cp $(5) $(4)/in/netlist.v
	cp -r $(6) $(4)/in/stages
	cp $(7) $(4)/in/
	$(SYNTH) ref --top $(1) --lib $(LIB_SS) $(addprefix --lib ,$(7)) $(addprefix --blackbox ,$(3)) -o $(4)/in/ref.v \
	  --findings $(4)/in/ref.found $(2) > $(4)/ref.log 2>&1 || { tail -20 $(4)/ref.log; exit 1; }
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/netlist.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(1)'" \
	  "verilog_design2_top: '$(1)'" \
	  "liberty_files: ['$(LIB_SS)'$(foreach lib,$(7),, 'in/$(notdir $(lib))')]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['$(firstword $(8))'$(foreach clock,$(wordlist 2,99,$(8)),, '$(clock)')]" \
	  $(if $(word 2,$(8)),"control_rule: off") \
	  "constants: {$(or $(strip $(10)),scan_en: 0$(comma) test_mode: 0)}" \
	  $(if $(strip $(11)),"settle_ticks: $(strip $(11))") \
	  "hints: ['in/stages']" \
	  "budget_wall_s: 1800" \
	  "threads: 4" \
	  "report_json: 'report.json'" \
	  "log_file: 'eqcheck.log'" > $(4)/job.yaml
	cd $$(realpath $(4)) && { $(EQUIV) $(EQUIV_FLAGS) --config job.yaml > run.log 2>&1; echo $$? > exit.txt; }
	@status=$$(cat $(4)/exit.txt); \
	  grep -E 'Verdict:|Found difference|diagnosis: suspect:' $(4)/run.log | sed 's/^\[[^]]*\] \[[a-z]*\] \[[a-z]*\] /  /' | cut -c1-240; \
	  if [ -z '$(9)' ]; then \
	    if [ "$$status" = 0 ]; then echo "equivalent (exit 0)"; else echo "equivalence not proved (exit $$status)"; exit 1; fi; \
	  elif python3 tools/first_difference.py $(4) '$(9)'; then \
	    echo "not equivalent (exit 1), differing at $(9), as expected"; \
	  else echo "the proof did not fail at $(9) (exit $$status)"; exit 1; fi
endef

# paired_proof TOP GOLDEN_RTL CANDIDATE_RTL SDC FOLDER CLOCKS CONTROLS [PARAMETERS] [BOXES] [MACRO_LIBS] [DIFFERS_AT] [INCLUDES]
# Proves a synthesis of CANDIDATE_RTL equal to GOLDEN_RTL with the registers paired one to one by name
# (mode strict, no_guess), and no input held. The golden is the word-level reference that synthesis of
# GOLDEN_RTL writes (-words), whose flip-flops carry the names that a netlist of that text would have,
# since the checker refuses a second RTL as the candidate and the reference of gatesyn ref names no
# register. The modules of BOXES are black boxes, compared at their pins, and boxes are named by their
# parameters on both sides. CONTROLS plain keeps the control rule with controls: plain. Any other value
# turns it off (control_rule: off), for a design whose clock or reset passes a test-mode multiplexer,
# which the rule does not take as plain, even with test_mode held. The result is one line in
# FOLDER/result.txt, "pass: .." or "fail: ..", and a failed setup or proof never stops the caller. With
# DIFFERS_AT, a regular expression of register names, only exit 1 passes, and only where every point that
# differs, and every register that the report names without a partner, is a register that it matches.
# INCLUDES are the include folders of both sources.
define paired_proof
	@rm -rf $(5) && mkdir -p $(5)/golden $(5)/candidate $(5)/job/in
	@( set -e; \
	  SYNTH_WORDS=$(5)/golden/words.v SYNTH_PARAMETERS='$(8)' SYNTH_BOXES_BY_PARAMETERS=1 \
	  $(call synthesize,$(1),$(2),$(4),$(5)/golden,$(9),$(10),$(12)); \
	  test -s $(5)/golden/words.v || { echo "no word-level reference in $(5)/golden"; exit 1; }; \
	  SYNTH_PARAMETERS='$(8)' SYNTH_BOXES_BY_PARAMETERS=1 \
	  $(call synthesize,$(1),$(3),$(4),$(5)/candidate,$(9),$(10),$(12)); \
	  cp $(5)/golden/words.v $(5)/job/in/golden.v; \
	  cp $(5)/candidate/$(1).v $(5)/job/in/netlist.v; \
	  cp -r $(5)/candidate/stages $(5)/job/in/stages; \
	  $(if $(strip $(10)),cp $(10) $(5)/job/in/;) \
	  awk '/^\(\* blackbox \*\)/ { box = 1 } box { print } /^endmodule/ { box = 0 }' $(5)/golden/words.v \
	    > $(5)/job/in/boxes.v; \
	  printf '%s\n' \
	    "input_paths:" \
	    "  - 'in/golden.v'" \
	    "  - ['in/netlist.v', 'in/boxes.v']" \
	    "verilog_design1_top: '$(1)'" \
	    "verilog_design2_top: '$(1)'" \
	    "liberty_files: ['$(LIB_SS)'$(foreach lib,$(10),, 'in/$(notdir $(lib))')]" \
	    "registers: paired" \
	    "mode: strict" \
	    "coarse_cells: words" \
	    "golden_x: free" \
	    $(if $(filter plain,$(7)),"controls: plain","controls: any" "control_rule: off") \
	    "clock: ['$(firstword $(6))'$(foreach clock,$(wordlist 2,99,$(6)),, '$(clock)')]" \
	    "hints: ['in/stages']" \
	    "no_guess: true" \
	    "budget_wall_s: 1800" \
	    "threads: 4" \
	    "report_json: 'report.json'" \
	    "log_file: 'eqcheck.log'" > $(5)/job/job.yaml \
	) > $(5)/setup.log 2>&1 || echo "fail: the proof could not be set up, see $(5)/setup.log" > $(5)/result.txt
	@if [ ! -e $(5)/result.txt ]; then \
	  cd $$(realpath $(5)/job) && { $(EQUIV) $(EQUIV_FLAGS) --config job.yaml > run.log 2>&1; echo $$? > exit.txt; }; fi
	@if [ ! -e $(5)/result.txt ]; then python3 tools/proof_result.py $(5)/job '$(11)' > $(5)/result.txt; fi
	@echo "  $(notdir $(5)): $$(cat $(5)/result.txt)"
endef

# Tools the build needs, checked before a build starts
TOOLS := signoff $(SYNTH) $(PNR) $(SIM) $(EQUIV) openroad verilator klayout
.PHONY: tools-check
tools-check:
	@for tool in $(TOOLS); do command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; done
	@echo "tools: $(TOOLS) present"
