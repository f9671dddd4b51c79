# Trigger edge change: study of the spare cell mapping on release 1.3

# Inputs, read from the routed release 1.3 top as the top flow left it
# No rule below takes a prerequisite on a file of build/top, so none of
# them can start a stage of the released top; each checks its inputs first.
TE_STUDY := build/trigger_edge/study
TE_STUDY_MAPPING := eco/trigger_edge_mapping.txt
TE_STUDY_NETLIST := $(TB)/final/$(TOP).v
TE_STUDY_DEF := $(TB)/final/$(TOP).def
TE_STUDY_DB := $(TB)/7_fill.odb
TE_STUDY_SPARES := $(TB)/reports/spares.txt
TE_STUDY_CELL_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
TE_STUDY_INPUTS := $(TE_STUDY_NETLIST) $(TE_STUDY_DEF) $(TE_STUDY_DB) $(TE_STUDY_SPARES) $(TB)/final/$(TOP).spef \
  $(TB)/final/$(TOP)_fast.spef $(TOP_SRAM_LIB) $(TOP_PARTITION_VIEWS)/blff_harmonic_ss_100C_1v60.lib

# The spare flops that hold cs_last and START_HELD in the mapping
TE_STUDY_CYCLE_START_LAST := spare_g20_sdfrtp_1_0
TE_STUDY_START_HELD := spare_g20_sdfrtp_1_1

# te_study_require FILES: stop at the first file that is missing or empty
define te_study_require
	@for file in $(1); do test -s $$file || { echo "missing input: $$file"; exit 1; }; done
endef

.PHONY: te-study te-study-nets te-study-slack te-study-estimate te-mapping-check te-mapping-check-bad te-study-equiv

# Nets, copies, spare groups, mapping and routing estimate
te-study-nets:
	$(call te_study_require,$(TE_STUDY_INPUTS) $(TE_STUDY_MAPPING))
	mkdir -p $(TE_STUDY)
	python3 scripts/eco_study.py study --netlist $(TE_STUDY_NETLIST) --def $(TE_STUDY_DEF) $(CHECK_LIBS) \
	  --cell-lef $(TE_STUDY_CELL_LEF) --spares $(TE_STUDY_SPARES) --mapping $(TE_STUDY_MAPPING) --out $(TE_STUDY) \
	  | tee $(TE_STUDY)/study.log; test $${PIPESTATUS[0]} -eq 0

# Slack of release 1.3 through the changed nets and cut pins, one mode and corner a session
# The flow extracted the routed top at ss_100C_1v60 and ff_n40C_1v95; tt_025C_1v80,
# which sign-off times in scan_capture, is extracted in its session.
TE_STUDY_SESSIONS := func:ss_100C_1v60 func:ff_n40C_1v95 scan_shift:ss_100C_1v60 scan_shift:ff_n40C_1v95 \
  scan_capture:ss_100C_1v60 scan_capture:tt_025C_1v80 scan_capture:ff_n40C_1v95
TE_STUDY_SPEF_ss_100C_1v60 := $(TB)/final/$(TOP).spef
TE_STUDY_SPEF_ff_n40C_1v95 := $(TB)/final/$(TOP)_fast.spef
TE_STUDY_SPEF_tt_025C_1v80 :=

te-study-slack: te-study-nets
	mkdir -p $(TE_STUDY)/timing
	@for session in $(TE_STUDY_SESSIONS); do \
	  mode=$${session%%:*}; corner=$${session#*:}; \
	  case $$corner in ss_100C_1v60) spef=$(TE_STUDY_SPEF_ss_100C_1v60);; ff_n40C_1v95) spef=$(TE_STUDY_SPEF_ff_n40C_1v95);; \
	    *) spef=;; esac; \
	  echo "slack of release 1.3 in $$mode at $$corner"; \
	  TE_STUDY_MODE=$$mode TE_STUDY_CORNER=$$corner TE_STUDY_SPEF=$$spef TE_STUDY_NETS=$(TE_STUDY)/timing_objects.txt \
	    TE_STUDY_OUT=$(TE_STUDY)/timing/$${mode}_$$corner.tsv $(PNR) $(PNR_FLAGS) scripts/eco_study.tcl \
	    > $(TE_STUDY)/timing/$${mode}_$$corner.log 2>&1 || { tail -20 $(TE_STUDY)/timing/$${mode}_$$corner.log; exit 1; }; \
	  grep -q '^slack through' $(TE_STUDY)/timing/$${mode}_$$corner.log || { echo "no slack report in $$mode at $$corner"; exit 1; }; \
	done
	python3 scripts/eco_study.py slack --objects $(TE_STUDY)/timing_objects.txt --reports $(TE_STUDY)/timing \
	  --out $(TE_STUDY)/slack.rst

# Placement estimate of func before and after the mapping, applied in memory
# Both sessions estimate every net from placement, the routed wires aside, so
# that the figures before and after compare like with like.
te-study-estimate: te-study-nets
	mkdir -p $(TE_STUDY)/timing
	@for corner in ss_100C_1v60 ff_n40C_1v95; do \
	  echo "placement estimate of func at $$corner with $(TE_STUDY_MAPPING)"; \
	  TE_STUDY_MODE=func TE_STUDY_CORNER=$$corner TE_STUDY_MAPPING=$(TE_STUDY_MAPPING) \
	    TE_STUDY_NETS=$(TE_STUDY)/timing_objects.txt TE_STUDY_OUT=$(TE_STUDY)/timing/estimate_$$corner.tsv \
	    $(PNR) $(PNR_FLAGS) scripts/eco_study.tcl > $(TE_STUDY)/timing/estimate_$$corner.log 2>&1 \
	    || { tail -20 $(TE_STUDY)/timing/estimate_$$corner.log; exit 1; }; \
	  grep -q '^slack through' $(TE_STUDY)/timing/estimate_$$corner.log || { echo "no estimate at $$corner"; exit 1; }; \
	done
	python3 scripts/eco_study.py estimate --reports $(TE_STUDY)/timing --out $(TE_STUDY)/estimate.rst

te-study: te-study-slack te-study-estimate te-mapping-check te-mapping-check-bad
	@echo "trigger edge study: tables in $(TE_STUDY)/tables.rst, slack.rst and estimate.rst"

# Exhaustive proof of the mapped cells against the patched next-state equations
# It writes the mapped netlist, and a copy without scan_out for the equivalence check.
TE_STUDY_CHECK := python3 scripts/eco_mapping_check.py --netlist $(TE_STUDY_NETLIST) $(CHECK_LIBS) \
  --cycle-start-last $(TE_STUDY_CYCLE_START_LAST) --start-held $(TE_STUDY_START_HELD)

te-mapping-check:
	$(call te_study_require,$(TE_STUDY_NETLIST) $(TE_STUDY_MAPPING) $(TOP_SRAM_LIB))
	mkdir -p $(TE_STUDY)/mapped
	$(TE_STUDY_CHECK) --mapping $(TE_STUDY_MAPPING) --write-netlist $(TE_STUDY)/mapped/$(TOP).v \
	  | tee $(TE_STUDY)/mapping_check.log; test $${PIPESTATUS[0]} -eq 0

# Bad mappings, each of which must fail for its own reason
# no_return_valid leaves return_valid out of bit 18 (finding RE-1 of the review), so the
# OR gate's input stays on its tie net; level_trigger leaves the trigger NAND on the level.
TE_STUDY_BAD := $(TE_STUDY)/bad
TE_STUDY_BAD_no_return_valid := ^connect spare_g29_or2_2_0 B net14966$$
TE_STUDY_BAD_level_trigger := ^connect _03858_ A cycle_start_edge$$
TE_STUDY_BAD_REASON_no_return_valid := ^FAIL u_regs.core_rdata\[18\] next value
TE_STUDY_BAD_REASON_level_trigger := ^FAIL trigger copy

# te_study_must_fail NAME
define te_study_must_fail
	grep -v -E '$(TE_STUDY_BAD_$(1))' $(TE_STUDY_MAPPING) > $(TE_STUDY_BAD)/$(1).txt
	@test $$(grep -c -E '$(TE_STUDY_BAD_$(1))' $(TE_STUDY_MAPPING)) -eq 1 || { echo "$(1): no line to take out"; exit 1; }
	$(TE_STUDY_CHECK) --mapping $(TE_STUDY_BAD)/$(1).txt --label $(1) > $(TE_STUDY_BAD)/$(1).log 2>&1; status=$$?; \
	  grep -E '^FAIL |: (PASS|FAIL)' $(TE_STUDY_BAD)/$(1).log | sed 's/^/  bad mapping: /; s/$$/ (expected)/' | cut -c1-220; \
	  if [ $$status -ne 0 ] && grep -q -E '$(TE_STUDY_BAD_REASON_$(1))' $(TE_STUDY_BAD)/$(1).log; \
	  then echo "$(1): failed as expected"; \
	  else echo "$(1): the check did not fail on '$(TE_STUDY_BAD_REASON_$(1))' (exit $$status)"; exit 1; fi
endef

te-mapping-check-bad:
	$(call te_study_require,$(TE_STUDY_NETLIST) $(TE_STUDY_MAPPING) $(TOP_SRAM_LIB))
	mkdir -p $(TE_STUDY_BAD)
	$(call te_study_must_fail,no_return_valid)
	$(call te_study_must_fail,level_trigger)
	@echo "mapping check on bad mappings: PASS"

# Equivalence of the mapped release 1.3 netlist with the patched sources
# The patched sources and their synthesis come from te-src and te-synth, which
# this rule does not run. Every clock port is listed, so the checker's rule
# against pulses on clocks and resets is off.
TE_STUDY_SRC := build/trigger_edge/src
TE_STUDY_SYNTH := build/trigger_edge/synth
TE_STUDY_RTL = $(TE_STUDY_SRC)/rtl/blff_pkg.sv $(sort $(filter-out %/blff_pkg.sv %/blff_harmonic.sv %/blff_pll.sv,\
  $(wildcard $(TE_STUDY_SRC)/rtl/*.sv)))
TE_STUDY_MACRO_LIBS := $(TOP_SRAM_LIB) views/pll/blff_pll_ss_100C_1v60.lib $(TOP_PARTITION_VIEWS)/blff_harmonic_ss_100C_1v60.lib
TE_STUDY_CLOCKS := reg_clk pll_ref_clk test_clk
TE_STUDY_MAPPED := $(TE_STUDY)/mapped/$(TOP).v

te-study-equiv: te-mapping-check
	$(call te_study_require,$(TE_STUDY_SRC)/rtl/blff_top.sv $(TE_STUDY_SRC)/rtl/blff_pkg.sv $(TE_STUDY_SYNTH)/$(TOP).v \
	  $(TE_STUDY_SYNTH)/stages $(TE_STUDY_MACRO_LIBS))
	$(call equivalence,$(TOP),$(TE_STUDY_RTL),$(TE_STUDY)/equiv,$(TE_STUDY_MAPPED),$(TE_STUDY_SYNTH)/stages,$(TE_STUDY_MACRO_LIBS),$(TE_STUDY_CLOCKS))
