# Trigger edge change: own checks and hand-off of the changed top

# Folders of the changed top, each overridable
# The checks read files only and never build a stage. To run them on the
# released top as a stand-in, use checks-trigger-edge-on-release below.
TE_BUILD ?= build/trigger_edge
TE_SRC ?= build/trigger_edge/src
TE_SYNTH ?= build/trigger_edge/synth
TE_DB ?= $(TE_BUILD)/final/$(TOP).odb
TE_MAPPING ?= eco/trigger_edge_mapping.txt
TE_PATCH ?= eco/trigger_edge.patch
TE_CHECKS ?= build/trigger_edge/checks
TE_HANDOFF ?= build/handoff/trigger_edge

TE_CHECK_FINAL := $(TE_BUILD)/final/$(TOP)
TE_CHECK_SRAM_MODEL := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/$(SRAM).v
TE_CHECK_LIB_FILES := $(TOP_SRAM_LIB) views/pll/blff_pll_ss_100C_1v60.lib $(TOP_PARTITION_VIEWS)/blff_harmonic_ss_100C_1v60.lib

# te_require FILES: stop at the first file that is missing or empty
# No check takes a make prerequisite on a level's files, so none can start a stage.
define te_require
	@for file in $(1); do test -s $$file || { echo "missing input: $$file"; exit 1; }; done
endef

.PHONY: checks-trigger-edge checks-trigger-edge-on-release check-scan-top-trigger-edge check-flat-timing-trigger-edge \
  check-clock-tree-trigger-edge check-registers-trigger-edge check-registers-trigger-edge-synth \
  check-registers-trigger-edge-routed check-sram-pins-trigger-edge check-sram-pins-trigger-edge-synth \
  check-sram-pins-trigger-edge-routed check-reset-x-trigger-edge check-reset-x-netlist-trigger-edge \
  check-capture-sdc-trigger-edge check-pll-layout-trigger-edge check-scan-capture-trigger-edge \
  check-spares-trigger-edge check-spares-trigger-edge-bad
checks-trigger-edge: check-scan-top-trigger-edge check-flat-timing-trigger-edge check-clock-tree-trigger-edge \
  check-registers-trigger-edge check-sram-pins-trigger-edge check-reset-x-trigger-edge check-reset-x-netlist-trigger-edge \
  check-capture-sdc-trigger-edge check-pll-layout-trigger-edge check-scan-capture-trigger-edge check-spares-trigger-edge \
  check-spares-trigger-edge-bad

# Released top as the stand-in for the changed top, with no spare cell used
TE_ON_RELEASE := TE_BUILD=$(TB) TE_DB=$(TB)/7_fill.odb TE_SRC=. TE_SYNTH=$(TB)/synth TE_MAPPING= TE_PATCH= \
  TE_CHECKS=$(TE_CHECKS)/release TE_HANDOFF=$(TE_CHECKS)/release/handoff

checks-trigger-edge-on-release:
	$(MAKE) -k checks-trigger-edge $(TE_ON_RELEASE)

# Scan shift through the 20 chains of the routed changed top and the routed partition
# The used spare flops keep their chain place, so the chains must equal the released top's.
TE_CHECK_SCAN := $(TE_CHECKS)/scan_top

check-scan-top-trigger-edge:
	$(call te_require,$(TE_CHECK_FINAL).v $(PARTITION_FINAL).v $(TB)/final/$(TOP).v $(TE_CHECK_LIB_FILES) \
	  $(TE_SRC)/tests/scan/blff_scan_tb.sv)
	mkdir -p $(TE_CHECK_SCAN)
	python3 scripts/scan_chains.py --netlist $(TB)/final/$(TOP).v --chains 20 --partition $(PARTITION_FINAL).v \
	  $(CHECK_LIBS) --out $(TE_CHECK_SCAN)/released_chains.hex > $(TE_CHECK_SCAN)/released_chains.log \
	  || { tail -3 $(TE_CHECK_SCAN)/released_chains.log; exit 1; }
	set -o pipefail; python3 scripts/scan_chains.py --netlist $(TE_CHECK_FINAL).v --chains 20 \
	  --partition $(PARTITION_FINAL).v --every-flop --one-domain --compare $(TE_CHECK_SCAN)/released_chains.hex \
	  $(CHECK_LIBS) --out $(TE_CHECK_SCAN)/chains.hex | tee $(TE_CHECK_SCAN)/chains.log
	@cmp -s $(TE_CHECK_SCAN)/chains.hex $(TE_CHECK_SCAN)/released_chains.hex \
	  || { echo "scan chains differ from the released top's"; exit 1; }
	@echo "scan chains: lengths and inversions as on the released top"
	$(call simulate,blff_scan_tb,$(SIM_CELL_MODELS) $(SIM_NETLIST_FLAGS) $(TE_CHECK_FINAL).v -DLEVEL_TOP \
	  $(PARTITION_FINAL).v views/pll/blff_pll_model.sv -v $(TE_CHECK_SRAM_MODEL) $(TE_SRC)/tests/scan/blff_scan_tb.sv \
	  +chains=$(TE_CHECK_SCAN)/chains.hex,$(TE_CHECK_SCAN)/sim.log)

# Flat timing and clock tree across the changed top and the released partition
# Each level's own extraction serves both corners, as in check-flat-timing.
TE_CHECK_FLAT := $(TE_CHECKS)/flat
TE_CHECK_FLAT_INPUTS := $(TE_CHECK_FINAL).v $(TE_CHECK_FINAL).spef $(PARTITION_FINAL).v $(PARTITION_FINAL).spef \
  $(TOP_SRAM_LIB) $(PLL_VIEWS)
TE_CHECK_FLAT_ENV := FLAT_REPORTS=$(TE_CHECK_FLAT) FLAT_SRAM_LIB=$(TOP_SRAM_LIB) \
  FLAT_TOP_NETLIST=$(TE_CHECK_FINAL).v FLAT_TOP_SPEF=$(TE_CHECK_FINAL).spef \
  FLAT_PARTITION_NETLIST=$(PARTITION_FINAL).v FLAT_PARTITION_SPEF=$(PARTITION_FINAL).spef
TE_CHECK_FLAT_TARGETS := $(foreach mode,$(TOP_MODES),check-flat-timing-trigger-edge-$(mode))

.PHONY: $(TE_CHECK_FLAT_TARGETS)
check-flat-timing-trigger-edge: $(TE_CHECK_FLAT_TARGETS)

$(TE_CHECK_FLAT_TARGETS): check-flat-timing-trigger-edge-%:
	$(call te_require,$(TE_CHECK_FLAT_INPUTS))
	$(call run_check,MODE=$* $(TE_CHECK_FLAT_ENV) $(PNR) $(PNR_FLAGS) scripts/flat_timing.tcl,$(TE_CHECK_FLAT)/timing_$*.log)

check-clock-tree-trigger-edge:
	$(call te_require,$(TE_CHECK_FLAT_INPUTS))
	$(call run_check,$(TE_CHECK_FLAT_ENV) $(PNR) $(PNR_FLAGS) scripts/flat_clock_tree.tcl,$(TE_CHECK_FLAT)/clock_tree.log)

# Register count on the synthesized patched top and on the routed changed top
# cs_last and START_HELD take no sample bit, so they join no stage. In the
# routed netlist SCD and SCE carry no data in func, and the free spare flops
# have D tied, so no trace reaches them.
check-registers-trigger-edge: check-registers-trigger-edge-synth check-registers-trigger-edge-routed

check-registers-trigger-edge-synth:
	$(call te_require,$(HB)/synth/$(HARMONIC).v $(TE_SYNTH)/$(TOP).v $(TE_CHECK_LIB_FILES))
	$(call run_check,python3 scripts/check_register_count.py --partition $(HB)/synth/$(HARMONIC).v \
	  --top $(TE_SYNTH)/$(TOP).v $(CHECK_LIBS) --side-register $(SIDE_REGISTERS),$(TE_CHECKS)/registers_synth.log)

check-registers-trigger-edge-routed:
	$(call te_require,$(HB)/synth/$(HARMONIC).v $(TE_CHECK_FINAL).v $(TE_CHECK_LIB_FILES))
	$(call run_check,python3 scripts/check_register_count.py --partition $(HB)/synth/$(HARMONIC).v \
	  --top $(TE_CHECK_FINAL).v $(CHECK_LIBS) --side-register $(SIDE_REGISTERS) --held-pin SCD --held-pin SCE,$(TE_CHECKS)/registers_routed.log)

# SRAM pin registers and station resets on both netlists
check-sram-pins-trigger-edge: check-sram-pins-trigger-edge-synth check-sram-pins-trigger-edge-routed

check-sram-pins-trigger-edge-synth:
	$(call te_require,$(TE_SYNTH)/$(TOP).v $(TE_CHECK_LIB_FILES))
	$(call run_check,python3 scripts/check_sram_pins.py --top $(TE_SYNTH)/$(TOP).v $(CHECK_LIBS),$(TE_CHECKS)/sram_pins_synth.log)

check-sram-pins-trigger-edge-routed:
	$(call te_require,$(TE_CHECK_FINAL).v $(TE_CHECK_LIB_FILES))
	$(call run_check,python3 scripts/check_sram_pins.py --top $(TE_CHECK_FINAL).v $(CHECK_LIBS),$(TE_CHECKS)/sram_pins_routed.log)

# Four-state reset run of the patched RTL, with the patched copy's file list
check-reset-x-trigger-edge:
	$(call te_require,$(TE_SRC)/tests/reset_x/blff_reset_x_tb.f $(TE_SRC)/tests/reset_x/blff_reset_x_tb.sv \
	  $(TE_SRC)/rtl/blff_pkg.sv $(TE_SRC)/rtl/$(TOP).sv)
	mkdir -p $(TE_CHECKS)/reset_x_rtl
	sed -e 's#^rtl/#$(TE_SRC)/rtl/#' -e 's#^-y rtl$$#-y $(TE_SRC)/rtl#' -e 's#^tests/#$(TE_SRC)/tests/#' \
	  $(TE_SRC)/tests/reset_x/blff_reset_x_tb.f > $(TE_CHECKS)/reset_x_rtl/files.f
	$(call simulate,blff_reset_x_tb,-f $(TE_CHECKS)/reset_x_rtl/files.f,$(TE_CHECKS)/reset_x_rtl/sim.log)

# Four-state reset run of the routed changed top with the routed partition
check-reset-x-netlist-trigger-edge:
	$(call te_require,$(TE_CHECK_FINAL).v $(PARTITION_FINAL).v $(TE_SRC)/tests/reset_x/blff_reset_x_tb.sv)
	mkdir -p $(TE_CHECKS)/reset_x_netlist
	$(call simulate,blff_reset_x_tb,$(SIM_CELL_MODELS) $(SIM_NETLIST_FLAGS) $(TE_CHECK_FINAL).v $(PARTITION_FINAL).v \
	  views/pll/blff_pll_model.sv -v $(TE_CHECK_SRAM_MODEL) $(TE_SRC)/tests/reset_x/blff_reset_x_tb.sv,$(TE_CHECKS)/reset_x_netlist/sim.log)

# Constraints of one mode as the timer writes them for the changed top
# te_sdc_view FOLDER MODE SDC: the released script in FOLDER, which links the
# changed top's database and the SRAM view, so nothing is written beside the layout.
define te_sdc_view
	mkdir -p $(1)/logs
	ln -sfn $(abspath $(TE_DB)) $(1)/7_fill.odb
	ln -sfn $(abspath $(TB)/kit) $(1)/kit
	TOP_BUILD=$(1) TOP_SDC=$(3) MODE=$(2) $(call pnr,$(TOP_FLOW)/sdc_view.tcl,$(1)/logs/sdc_$(2).log)
endef

# Capture constraints of the changed top and of the released partition
# The bad input holds scan_en at 1 in the top's capture constraints and must fail on that line.
TE_CHECK_CAPTURE := $(TE_CHECKS)/capture_sdc

check-capture-sdc-trigger-edge:
	$(call te_require,$(TE_DB) $(TE_CHECK_FINAL).def $(TOP_SRAM_LIB) $(CAPTURE_SDC_VIEW_harmonic) $(CAPTURE_SDC_DEF_harmonic))
	rm -rf $(TE_CHECK_CAPTURE)
	$(call te_sdc_view,$(TE_CHECK_CAPTURE)/top,scan_capture,$(TOP_SDC))
	$(call run_check,python3 scripts/check_capture_sdc.py --sdc $(TE_CHECK_CAPTURE)/top/views/$(TOP)_scan_capture.sdc \
	  --def $(TE_CHECK_FINAL).def --label trigger_edge_top $(CAPTURE_SDC_ARGS_top),$(TE_CHECK_CAPTURE)/top.log)
	$(call run_check,$(call capture_sdc_check,harmonic,harmonic,$(CAPTURE_SDC_VIEW_harmonic)),$(TE_CHECK_CAPTURE)/harmonic.log)
	mkdir -p $(TE_CHECK_CAPTURE)/bad_top
	python3 tests/capture_sdc/make_bad_sdc.py --sdc $(TOP_SDC) --out $(TE_CHECK_CAPTURE)/bad_top/$(TOP).sdc
	$(call te_sdc_view,$(TE_CHECK_CAPTURE)/bad_top,scan_capture,$(TE_CHECK_CAPTURE)/bad_top/$(TOP).sdc)
	python3 scripts/check_capture_sdc.py --sdc $(TE_CHECK_CAPTURE)/bad_top/views/$(TOP)_scan_capture.sdc \
	  --def $(TE_CHECK_FINAL).def --label bad_top $(CAPTURE_SDC_ARGS_top) > $(TE_CHECK_CAPTURE)/bad_top.log 2>&1; status=$$?; \
	  grep -E '^FAIL |: (PASS|FAIL)$$' $(TE_CHECK_CAPTURE)/bad_top.log | sed 's/^/  bad input: /; s/$$/ (expected)/'; \
	  if [ $$status -ne 0 ] && grep -q 'case analysis: scan_en is 1, capture needs 0' $(TE_CHECK_CAPTURE)/bad_top.log; \
	  then echo "bad_top: failed as expected"; \
	  else echo "bad_top: the check did not fail on scan_en (exit $$status)"; exit 1; fi
	@echo "capture constraints of the changed top on a bad input: PASS"

# PLL halo and supply on the routed changed top
# The change reroutes wires in the west region, beside the halo.
check-pll-layout-trigger-edge:
	$(call te_require,$(TE_CHECK_FINAL).def)
	$(call run_check,CHECK_DEF=$(TE_CHECK_FINAL).def openroad -exit -no_init -no_splash scripts/check_pll_layout.tcl,$(TE_CHECKS)/pll_layout.log)

# Scan capture of the kit's scan flops, and SCE of every scan flop of the routed changed top
check-scan-capture-trigger-edge:
	$(call te_require,$(TE_CHECK_FINAL).v $(TE_CHECK_LIB_FILES))
	mkdir -p $(TE_CHECKS)/scan_capture
	python3 scripts/prove_scan_capture.py $(CHECK_LIBS) --lib $(LIB_TT) --lib $(LIB_FF) \
	  --netlist $(TE_CHECK_FINAL).v --out $(TE_CHECKS)/scan_capture

# Spare cells of the changed top
# The spare cells that the mapping names are used and must be connected as it
# says. Every other one must still be tied as in release 1.3. The coverage
# that the free cells leave is reported against the top's 250 um target.
TE_CHECK_SPARES := $(TE_CHECKS)/spares
TE_CHECK_MAPPING_ARGS := $(if $(TE_MAPPING),--used-mapping $(TE_MAPPING))

check-spares-trigger-edge:
	$(call te_require,$(TE_CHECK_FINAL).def $(TE_MAPPING) $(TOP_PARTITION_VIEWS)/blff_harmonic.lef)
	$(call run_check,python3 scripts/check_spares.py --def $(TE_CHECK_FINAL).def $(SPARES_LEFS_top) $(SPARES_TARGETS_top) \
	  $(TE_CHECK_MAPPING_ARGS) --coverage --label trigger_edge --free-list $(TE_CHECK_SPARES)/free_spares.txt,$(TE_CHECK_SPARES)/changed_top.log)

# Bad inputs: a free spare's input taken off its tie, and a mapping that names a
# spare left unconnected. The unedited pair must pass, and each bad one fail for its own reason.
TE_CHECK_SPARES_BAD := $(TE_CHECK_SPARES)/bad

# te_spares_must_fail NAME DEF MAPPING_ARGUMENTS REASON
define te_spares_must_fail
	python3 scripts/check_spares.py --def $(2) $(SPARES_LEFS_top) $(SPARES_TARGETS_top) $(3) \
	  > $(TE_CHECK_SPARES_BAD)/$(1).log 2>&1; status=$$?; \
	  grep -E '^FAIL |: (PASS|FAIL)$$' $(TE_CHECK_SPARES_BAD)/$(1).log | sed 's/^/  bad input: /; s/$$/ (expected)/'; \
	  if [ $$status -ne 0 ] && grep -q -E '$(4)' $(TE_CHECK_SPARES_BAD)/$(1).log; then echo "$(1): failed as expected"; \
	  else echo "$(1): the check did not fail on '$(4)' (exit $$status)"; exit 1; fi
endef

check-spares-trigger-edge-bad:
	$(call te_require,$(TE_CHECK_FINAL).def $(TE_MAPPING) $(TOP_PARTITION_VIEWS)/blff_harmonic.lef)
	$(call run_check,python3 scripts/check_spares.py --def $(TE_CHECK_FINAL).def $(SPARES_LEFS_top) $(SPARES_TARGETS_top) \
	  $(TE_CHECK_MAPPING_ARGS) --label trigger_edge_unedited,$(TE_CHECK_SPARES_BAD)/unedited.log)
	python3 tests/spares/make_bad_used_inputs.py --def $(TE_CHECK_FINAL).def $(if $(TE_MAPPING),--mapping $(TE_MAPPING)) \
	  $(SPARES_LEFS_top) --out $(TE_CHECK_SPARES_BAD)
	$(call te_spares_must_fail,tie_taken,$(TE_CHECK_SPARES_BAD)/tie_taken.def,$(TE_CHECK_MAPPING_ARGS),^FAIL  tied inputs: spare_\S+ has no net$$)
	$(call te_spares_must_fail,unconnected_used,$(TE_CHECK_FINAL).def,--used-mapping $(TE_CHECK_SPARES_BAD)/unconnected_used.txt,^FAIL  used spares: spare_\S+ is named in the mapping but still tied)
	@echo "spare check of the changed top on bad inputs: PASS"

# Hand-off of the changed top
# The changed top's views come from the released scripts, run in a folder that
# links its database, so nothing is written beside the layout. The partition,
# the PLL and their views are the released ones. Every product depends on the
# checksums of the layouts it reads, so a new layout of either level remakes it.
TE_HANDOFF_WORK := $(TE_HANDOFF)/work
TE_HANDOFF_FLAT := $(TE_HANDOFF_WORK)/flat
TE_HANDOFF_VIEWS := $(TE_HANDOFF_WORK)/top
TE_HANDOFF_KIT := $(TE_HANDOFF_VIEWS)/kit/$(SRAM)_TT_1p8V_25C.lib
TE_HANDOFF_START := $(TB)/final/$(TOP).def $(TB)/7_fill.odb
TE_HANDOFF_LAYOUT := $(TE_DB) $(TE_CHECK_FINAL).def $(TE_CHECK_FINAL).gds $(TE_CHECK_FINAL).v $(TE_CHECK_FINAL).spef \
  $(TE_CHECK_FINAL)_fast.spef
TE_HANDOFF_PARTITION := $(TOP_PARTITION_BUILD)/10_fill.odb $(PARTITION_FINAL).def $(PARTITION_FINAL).gds \
  $(PARTITION_FINAL).v $(PARTITION_VIEWS) $(foreach mode,$(TOP_MODES),$(TOP_PARTITION_BUILD)/views/$(PARTITION)_$(mode).sdc)

# Checksums of the layouts, rewritten only when one of them changes
$(TE_HANDOFF_WORK)/layout.sha256 $(TE_HANDOFF_WORK)/partition.sha256: $(TE_HANDOFF_WORK)/%.sha256: FORCE
	$(call te_require,$(if $(filter layout,$*),$(TE_HANDOFF_LAYOUT),$(TE_HANDOFF_PARTITION)))
	@mkdir -p $(@D)
	@sha256sum $(if $(filter layout,$*),$(TE_HANDOFF_LAYOUT),$(TE_HANDOFF_PARTITION)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$* files changed: $@"; fi

# Abstract, timing views and constraints of the changed top by the released scripts
TE_HANDOFF_VIEW_SCRIPTS := $(TOP_FLOW)/settings.tcl $(TOP_FLOW)/load.tcl $(TOP_SDC)
te_handoff_view = mkdir -p $(TE_HANDOFF_VIEWS)/logs && ln -sfn $(abspath $(TE_DB)) $(TE_HANDOFF_VIEWS)/7_fill.odb && \
  TOP_BUILD=$(TE_HANDOFF_VIEWS) $(1) $(call pnr,$(TOP_FLOW)/$(2).tcl,$(TE_HANDOFF_VIEWS)/logs/$(3).log)

$(TE_HANDOFF_KIT): $(SRAM_LIB)
	mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

$(TE_HANDOFF_VIEWS)/views/$(TOP).lef: $(TE_HANDOFF_WORK)/layout.sha256 $(TE_HANDOFF_KIT) $(TOP_FLOW)/abstract.tcl \
  $(TE_HANDOFF_VIEW_SCRIPTS)
	$(call te_handoff_view,,abstract,abstract)

$(TE_HANDOFF_VIEWS)/views/$(TOP)_%.lib: $(TE_HANDOFF_WORK)/layout.sha256 $(TE_HANDOFF_KIT) $(TOP_FLOW)/timing_view.tcl \
  $(TE_HANDOFF_VIEW_SCRIPTS)
	$(call te_handoff_view,VIEW_CORNER=$*,timing_view,view_$*)

$(TE_HANDOFF_VIEWS)/views/$(TOP)_%.sdc: $(TE_HANDOFF_WORK)/layout.sha256 $(TE_HANDOFF_KIT) $(TOP_FLOW)/sdc_view.tcl \
  $(TE_HANDOFF_VIEW_SCRIPTS)
	$(call te_handoff_view,MODE=$*,sdc_view,sdc_$*)

# Routed netlists with supply pins
$(TE_HANDOFF_WORK)/netlist/$(TOP)_supply.v: $(TE_HANDOFF_WORK)/layout.sha256 flow/supply_netlist.tcl
	mkdir -p $(TE_HANDOFF_WORK)/logs
	NETLIST_LEVEL=$(TOP) NETLIST_DB=$(TE_DB) NETLIST_OUT=$@ \
	  $(call pnr,flow/supply_netlist.tcl,$(TE_HANDOFF_WORK)/logs/supply_$(TOP).log)

$(TE_HANDOFF_WORK)/netlist/$(PARTITION)_supply.v: $(TE_HANDOFF_WORK)/partition.sha256 flow/supply_netlist.tcl
	mkdir -p $(TE_HANDOFF_WORK)/logs
	NETLIST_LEVEL=$(PARTITION) NETLIST_DB=$(TOP_PARTITION_BUILD)/10_fill.odb NETLIST_OUT=$@ \
	  $(call pnr,flow/supply_netlist.tcl,$(TE_HANDOFF_WORK)/logs/supply_$(PARTITION).log)

# Partition parasitics by the kit's maximum and minimum RC rules
$(TE_HANDOFF_WORK)/spef/$(PARTITION)_max.spef $(TE_HANDOFF_WORK)/spef/$(PARTITION)_min.spef &: \
  $(TE_HANDOFF_WORK)/partition.sha256 scripts/extract_level.tcl
	@test "$(TOP_PARTITION_BUILD)" = build/harmonic || { echo "hand-off: partition SPEF only from build/harmonic"; exit 1; }
	mkdir -p $(TE_HANDOFF_WORK)/spef $(TE_HANDOFF_WORK)/logs
	EXTRACT_LEVEL=$(PARTITION) EXTRACT_OUT=$(TE_HANDOFF_WORK)/spef \
	  $(call pnr,scripts/extract_level.tcl,$(TE_HANDOFF_WORK)/logs/extract_$(PARTITION).log)
	grep '^extracted' $(TE_HANDOFF_WORK)/logs/extract_$(PARTITION).log

# Flat timing, boundary timing and clock tree on exactly the hand-off's netlists and SPEF
# A negative slack goes into the hand-off with its report; a run without a verdict stops it.
TE_HANDOFF_FLAT_INPUTS := $(TE_HANDOFF_WORK)/layout.sha256 $(TE_HANDOFF_WORK)/partition.sha256 \
  $(TE_HANDOFF_WORK)/spef/$(PARTITION)_max.spef $(TE_HANDOFF_WORK)/spef/$(PARTITION)_min.spef \
  $(TE_HANDOFF_KIT) $(PLL_VIEWS) $(TOP_SDC) scripts/flat_design.tcl
TE_HANDOFF_FLAT_ENV := FLAT_REPORTS=$(TE_HANDOFF_FLAT) FLAT_SRAM_LIB=$(TE_HANDOFF_KIT) \
  FLAT_TOP_NETLIST=$(TE_CHECK_FINAL).v FLAT_PARTITION_NETLIST=$(PARTITION_FINAL).v \
  FLAT_TOP_SPEF=$(TE_CHECK_FINAL).spef FLAT_TOP_SPEF_ff_n40C_1v95=$(TE_CHECK_FINAL)_fast.spef \
  FLAT_PARTITION_SPEF=$(TE_HANDOFF_WORK)/spef/$(PARTITION)_max.spef \
  FLAT_PARTITION_SPEF_ff_n40C_1v95=$(TE_HANDOFF_WORK)/spef/$(PARTITION)_min.spef

$(TE_HANDOFF_FLAT)/timing_%.log: $(TE_HANDOFF_FLAT_INPUTS) scripts/flat_timing.tcl
	mkdir -p $(TE_HANDOFF_FLAT)
	MODE=$* $(TE_HANDOFF_FLAT_ENV) $(PNR) $(PNR_FLAGS) scripts/flat_timing.tcl > $@.tmp 2>&1; \
	  grep -q '^flat timing $*: \(PASS\|FAIL\)$$' $@.tmp || { tail -20 $@.tmp; echo "flat timing $*: no verdict"; exit 1; }
	mv $@.tmp $@
	grep -E '^(PASS|FAIL) |^flat timing' $@

$(TE_HANDOFF_FLAT)/clock_tree.log: $(TE_HANDOFF_FLAT_INPUTS) scripts/flat_clock_tree.tcl
	mkdir -p $(TE_HANDOFF_FLAT)
	$(TE_HANDOFF_FLAT_ENV) $(PNR) $(PNR_FLAGS) scripts/flat_clock_tree.tcl > $@.tmp 2>&1; \
	  grep -q '^flat clock tree: \(PASS\|FAIL\)$$' $@.tmp || { tail -20 $@.tmp; echo "flat clock tree: no verdict"; exit 1; }
	mv $@.tmp $@
	grep -E '^(PASS|FAIL) |^flat clock tree' $@

$(TE_HANDOFF_FLAT)/boundary_%.rpt: $(TE_HANDOFF_FLAT_INPUTS) flow/boundary_timing.tcl
	mkdir -p $(TE_HANDOFF_WORK)/logs
	MODE=$* $(TE_HANDOFF_FLAT_ENV) $(call pnr,flow/boundary_timing.tcl,$(TE_HANDOFF_WORK)/logs/boundary_$*.log)
	tail -1 $@ | grep -q '^boundary timing done' || { echo "boundary timing $*: report cut short"; exit 1; }
	tail -1 $(TE_HANDOFF_WORK)/logs/boundary_$*.log

$(foreach mode,$(TOP_MODES),$(foreach report,setup_ss_100C_1v60 hold_ss_100C_1v60 hold_ff_n40C_1v95,\
  $(eval $(TE_HANDOFF_FLAT)/$(mode)_$(report).rpt: $(TE_HANDOFF_FLAT)/timing_$(mode).log)))

# PLL halo and supply on the changed top
$(TE_HANDOFF_WORK)/$(TOP)_pll_layout.log: $(TE_HANDOFF_WORK)/layout.sha256 scripts/check_pll_layout.tcl
	CHECK_DEF=$(TE_CHECK_FINAL).def openroad -exit -no_init -no_splash scripts/check_pll_layout.tcl > $@.tmp 2>&1; \
	  grep -q '^PLL layout check: \(PASS\|FAIL\)$$' $@.tmp || { tail -20 $@.tmp; echo "PLL layout check: no verdict"; exit 1; }
	mv $@.tmp $@
	grep -E '^(PASS|FAIL) |^PLL layout check' $@

# Scan chains of the routed netlists, for the tester
$(TE_HANDOFF_WORK)/$(TOP)_scan_chains.txt: $(TE_HANDOFF_WORK)/layout.sha256 $(TE_HANDOFF_WORK)/partition.sha256 \
  scripts/scan_chains.py
	python3 scripts/scan_chains.py --netlist $(TE_CHECK_FINAL).v --chains 20 --partition $(PARTITION_FINAL).v \
	  --every-flop --one-domain $(CHECK_LIBS) --out $(TE_HANDOFF_WORK)/$(TOP)_scan_chains.hex > $@.tmp || { cat $@.tmp; exit 1; }
	mv $@.tmp $@
	tail -1 $@

# Spare cells left free, from each level's routed DEF
# The changed top's list leaves out the cells that the mapping uses, and the
# check that writes it must pass, so a used cell is connected as the mapping says.
$(TE_HANDOFF_WORK)/$(TOP)_spares.txt: $(TE_HANDOFF_WORK)/layout.sha256 scripts/check_spares.py $(TE_MAPPING)
	$(call te_require,$(TOP_PARTITION_VIEWS)/blff_harmonic.lef)
	python3 scripts/check_spares.py --def $(TE_CHECK_FINAL).def $(SPARES_LEFS_top) $(SPARES_TARGETS_top) \
	  $(TE_CHECK_MAPPING_ARGS) --free-list $@.tmp > $(TE_HANDOFF_WORK)/logs/spares_$(TOP).log 2>&1 \
	  || { grep -E '^FAIL |: FAIL$$' $(TE_HANDOFF_WORK)/logs/spares_$(TOP).log; rm -f $@.tmp; exit 1; }
	mv $@.tmp $@
	@echo "$(TOP): $$(grep -vc '^#' $@) free spare cells"

$(TE_HANDOFF_WORK)/$(PARTITION)_spares.txt: $(TE_HANDOFF_WORK)/partition.sha256 scripts/check_spares.py
	mkdir -p $(TE_HANDOFF_WORK)/logs
	python3 scripts/check_spares.py --def $(PARTITION_FINAL).def $(SPARES_LEFS_harmonic) $(SPARES_TARGETS_harmonic) \
	  --free-list $@.tmp > $(TE_HANDOFF_WORK)/logs/spares_$(PARTITION).log 2>&1 \
	  || { grep -E '^FAIL |: FAIL$$' $(TE_HANDOFF_WORK)/logs/spares_$(PARTITION).log; rm -f $@.tmp; exit 1; }
	mv $@.tmp $@
	@echo "$(PARTITION): $$(grep -vc '^#' $@) free spare cells"

# Files of the hand-off, as source and name in the hand-off folder
TE_HANDOFF_FILES := \
  $(PARTITION_FINAL).gds:$(PARTITION)/$(PARTITION).gds \
  $(TOP_PARTITION_BUILD)/views/$(PARTITION).lef:$(PARTITION)/$(PARTITION).lef \
  $(foreach corner,$(TOP_CORNERS),$(TOP_PARTITION_BUILD)/views/$(PARTITION)_$(corner).lib:$(PARTITION)/$(PARTITION)_$(corner).lib) \
  $(PARTITION_FINAL).v:$(PARTITION)/$(PARTITION).v \
  $(TE_HANDOFF_WORK)/netlist/$(PARTITION)_supply.v:$(PARTITION)/$(PARTITION)_supply.v \
  $(TE_HANDOFF_WORK)/spef/$(PARTITION)_max.spef:$(PARTITION)/$(PARTITION)_max.spef \
  $(TE_HANDOFF_WORK)/spef/$(PARTITION)_min.spef:$(PARTITION)/$(PARTITION)_min.spef \
  $(foreach mode,$(TOP_MODES),$(TOP_PARTITION_BUILD)/views/$(PARTITION)_$(mode).sdc:$(PARTITION)/$(PARTITION)_$(mode).sdc) \
  $(TE_HANDOFF_WORK)/$(PARTITION)_spares.txt:$(PARTITION)/$(PARTITION)_spares.txt \
  $(TE_CHECK_FINAL).gds:$(TOP)/$(TOP).gds \
  $(TE_HANDOFF_VIEWS)/views/$(TOP).lef:$(TOP)/$(TOP).lef \
  $(foreach corner,$(TOP_CORNERS),$(TE_HANDOFF_VIEWS)/views/$(TOP)_$(corner).lib:$(TOP)/$(TOP)_$(corner).lib) \
  $(TE_CHECK_FINAL).v:$(TOP)/$(TOP).v \
  $(TE_HANDOFF_WORK)/netlist/$(TOP)_supply.v:$(TOP)/$(TOP)_supply.v \
  $(TE_CHECK_FINAL).spef:$(TOP)/$(TOP)_max.spef \
  $(TE_CHECK_FINAL)_fast.spef:$(TOP)/$(TOP)_min.spef \
  $(foreach mode,$(TOP_MODES),$(TE_HANDOFF_VIEWS)/views/$(TOP)_$(mode).sdc:$(TOP)/$(TOP)_$(mode).sdc) \
  $(TE_HANDOFF_WORK)/$(TOP)_scan_chains.txt:$(TOP)/$(TOP)_scan_chains.txt \
  $(TE_HANDOFF_WORK)/$(TOP)_spares.txt:$(TOP)/$(TOP)_spares.txt \
  $(TE_HANDOFF_WORK)/$(TOP)_pll_layout.log:$(TOP)/$(TOP)_pll_layout.log \
  views/pll/blff_pll.lef:blff_pll/blff_pll.lef \
  $(foreach corner,$(TOP_CORNERS),views/pll/blff_pll_$(corner).lib:blff_pll/blff_pll_$(corner).lib) \
  views/pll/blff_pll_model.sv:blff_pll/blff_pll_model.sv \
  doc/pll.rst:blff_pll/pll.rst \
  doc/pll_model.rst:blff_pll/pll_model.rst \
  $(foreach mode,$(TOP_MODES),$(TE_HANDOFF_FLAT)/timing_$(mode).log:flat_timing/timing_$(mode).log \
    $(TE_HANDOFF_FLAT)/$(mode)_setup_ss_100C_1v60.rpt:flat_timing/$(mode)_setup_ss_100C_1v60.rpt \
    $(TE_HANDOFF_FLAT)/$(mode)_hold_ss_100C_1v60.rpt:flat_timing/$(mode)_hold_ss_100C_1v60.rpt \
    $(TE_HANDOFF_FLAT)/$(mode)_hold_ff_n40C_1v95.rpt:flat_timing/$(mode)_hold_ff_n40C_1v95.rpt \
    $(TE_HANDOFF_FLAT)/boundary_$(mode).rpt:flat_timing/boundary_$(mode).rpt) \
  $(TE_HANDOFF_FLAT)/clock_tree.log:flat_timing/clock_tree.log
TE_HANDOFF_SOURCES := $(foreach file,$(TE_HANDOFF_FILES),$(firstword $(subst :, ,$(file))))
TE_HANDOFF_PRODUCTS := $(filter $(TE_HANDOFF_WORK)/%,$(TE_HANDOFF_SOURCES))

# Collect, refuse a missing or empty file, and list each file with its size and checksum
.PHONY: handoff-trigger-edge
handoff-trigger-edge: $(TE_HANDOFF_PRODUCTS)
	$(call te_require,$(TE_HANDOFF_SOURCES) $(TE_HANDOFF_START) $(TE_MAPPING) $(TE_PATCH))
	rm -rf $(addprefix $(TE_HANDOFF)/,$(PARTITION) $(TOP) blff_pll flat_timing MANIFEST SHA256SUMS)
	@for file in $(TE_HANDOFF_FILES); do \
	  source=$${file%%:*}; target=$(TE_HANDOFF)/$${file#*:}; \
	  mkdir -p $$(dirname $$target) && cp $$source $$target; \
	done
	@{ echo "hand-off of $(TOP) with the trigger edge change and $(PARTITION) at commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD || echo ', with local changes')"; \
	  sha256sum $(TE_HANDOFF_START) | sed 's/^/start layout /'; \
	  sha256sum $(TE_CHECK_FINAL).def $(PARTITION_FINAL).def | sed 's/^/routed layout /'; \
	  $(if $(TE_MAPPING),sha256sum $(TE_MAPPING) | sed 's/^/spare mapping /';) \
	  $(if $(TE_PATCH),sha256sum $(TE_PATCH) | sed 's/^/patch /';) \
	  sha256sum $(TOP_SDC) constraints/$(PARTITION).sdc | sed 's/^/constraints /'; } > $(TE_HANDOFF)/MANIFEST
	python3 scripts/budget_table.py --handoff $(TE_HANDOFF) --out $(TE_HANDOFF)/$(PARTITION)/$(PARTITION)_budgets.rst
	@cd $(TE_HANDOFF) && find $(PARTITION) $(TOP) blff_pll flat_timing -type f | sort | while read -r file; do \
	  printf '%12d  %s  %s\n' $$(stat -c %s $$file) $$(sha256sum $$file | cut -c1-64) $$file; \
	done >> MANIFEST
	cd $(TE_HANDOFF) && find $(PARTITION) $(TOP) blff_pll flat_timing -type f | sort | xargs sha256sum > SHA256SUMS
	@cat $(TE_HANDOFF)/MANIFEST
	@grep -h '^flat timing\|^flat clock tree' $(TE_HANDOFF)/flat_timing/*.log
	@grep -h '^PLL layout check' $(TE_HANDOFF)/$(TOP)/$(TOP)_pll_layout.log
	@echo "hand-off: $$(wc -l < $(TE_HANDOFF)/SHA256SUMS) files in $(TE_HANDOFF)"
