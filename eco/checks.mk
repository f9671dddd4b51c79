# Own checks of the changed top

# The changed top's files, each folder overridable, so that the same targets
# can run on the released top (ECO_BUILD=build/top ECO_SRC=. ECO_SYNTH=build/top/synth).
ECO_BUILD ?= build/eco
ECO_SRC ?= build/eco/src
ECO_SYNTH ?= build/eco/synth
ECO_CHECKS ?= build/eco/checks
ECO_PARTITION ?= $(HB)

ECO_FINAL := $(ECO_BUILD)/final/$(TOP)
ECO_SYNTH_TOP := $(ECO_SYNTH)/$(TOP).v
ECO_PARTITION_SYNTH := $(ECO_PARTITION)/synth/$(HARMONIC).v
ECO_PARTITION_ROUTED := $(ECO_PARTITION)/final/$(HARMONIC)
ECO_SRAM_MODEL := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/$(SRAM).v

# Registers that take the drive path's value without lying on it
ECO_SIDE_REGISTERS := '^u_summer\.clip_(count|high|low)$$'

# require FILES: stop with the first file that is missing or empty
# The checks take no make prerequisites on either level's files, so that a
# check never starts a stage of the layout or of synthesis.
define require
	@for file in $(1); do test -s $$file || { echo "missing input: $$file"; exit 1; }; done
endef

.PHONY: checks-eco check-registers-eco check-registers-eco-synth check-registers-eco-routed \
  check-sram-pins-eco check-sram-pins-eco-synth check-sram-pins-eco-routed check-reset-x-eco \
  check-reset-x-netlist-eco check-scan-top-eco check-flat-timing-eco check-flat-timing-eco-func \
  check-flat-timing-eco-scan_shift check-clock-tree-eco \
  check-pll-layout-eco check-scan-capture-eco eco-flat-spef
checks-eco: check-registers-eco check-sram-pins-eco check-reset-x-eco check-reset-x-netlist-eco \
  check-scan-top-eco check-flat-timing-eco check-clock-tree-eco check-pll-layout-eco check-scan-capture-eco

# Register count on the synthesized and on the routed changed top
# In the routed netlist the scan flops' SCD and SCE carry no data in func.
check-registers-eco: check-registers-eco-synth check-registers-eco-routed

check-registers-eco-synth:
	$(call require,$(ECO_PARTITION_SYNTH) $(ECO_SYNTH_TOP) $(TOP_SRAM_LIB))
	mkdir -p $(ECO_CHECKS)
	set -o pipefail; python3 scripts/check_register_count.py --partition $(ECO_PARTITION_SYNTH) --top $(ECO_SYNTH_TOP) \
	  $(CHECK_LIBS) --side-register $(ECO_SIDE_REGISTERS) | tee $(ECO_CHECKS)/registers_synth.log

check-registers-eco-routed:
	$(call require,$(ECO_PARTITION_SYNTH) $(ECO_FINAL).v $(TOP_SRAM_LIB))
	mkdir -p $(ECO_CHECKS)
	set -o pipefail; python3 scripts/check_register_count.py --partition $(ECO_PARTITION_SYNTH) --top $(ECO_FINAL).v \
	  $(CHECK_LIBS) --side-register $(ECO_SIDE_REGISTERS) --held-pin SCD --held-pin SCE \
	  | tee $(ECO_CHECKS)/registers_routed.log

# SRAM pin registers and station resets on both netlists
check-sram-pins-eco: check-sram-pins-eco-synth check-sram-pins-eco-routed

check-sram-pins-eco-synth:
	$(call require,$(ECO_SYNTH_TOP) $(TOP_SRAM_LIB))
	mkdir -p $(ECO_CHECKS)
	set -o pipefail; python3 scripts/check_sram_pins.py --top $(ECO_SYNTH_TOP) $(CHECK_LIBS) \
	  | tee $(ECO_CHECKS)/sram_pins_synth.log

check-sram-pins-eco-routed:
	$(call require,$(ECO_FINAL).v $(TOP_SRAM_LIB))
	mkdir -p $(ECO_CHECKS)
	set -o pipefail; python3 scripts/check_sram_pins.py --top $(ECO_FINAL).v $(CHECK_LIBS) \
	  | tee $(ECO_CHECKS)/sram_pins_routed.log

# Four-state reset run of the patched RTL, with the patched copy's file list
check-reset-x-eco:
	$(call require,$(ECO_SRC)/tests/reset_x/blff_reset_x_tb.f $(ECO_SRC)/tests/reset_x/blff_reset_x_tb.sv \
	  $(ECO_SRC)/rtl/blff_pkg.sv $(ECO_SRC)/rtl/$(TOP).sv)
	mkdir -p $(ECO_CHECKS)/reset_x_rtl
	sed -e 's#^rtl/#$(ECO_SRC)/rtl/#' -e 's#^-y rtl$$#-y $(ECO_SRC)/rtl#' -e 's#^tests/#$(ECO_SRC)/tests/#' \
	  $(ECO_SRC)/tests/reset_x/blff_reset_x_tb.f > $(ECO_CHECKS)/reset_x_rtl/files.f
	$(call simulate,blff_reset_x_tb,-f $(ECO_CHECKS)/reset_x_rtl/files.f,$(ECO_CHECKS)/reset_x_rtl/sim.log)

# Four-state reset run of the routed changed top with the routed partition
check-reset-x-netlist-eco:
	$(call require,$(ECO_FINAL).v $(ECO_PARTITION_ROUTED).v $(ECO_SRC)/tests/reset_x/blff_reset_x_tb.sv)
	mkdir -p $(ECO_CHECKS)/reset_x_netlist
	$(call simulate,blff_reset_x_tb,$(SIM_CELL_MODELS) $(SIM_NETLIST_FLAGS) $(ECO_FINAL).v $(ECO_PARTITION_ROUTED).v \
	  views/pll/blff_pll_model.sv -v $(ECO_SRAM_MODEL) $(ECO_SRC)/tests/reset_x/blff_reset_x_tb.sv,$(ECO_CHECKS)/reset_x_netlist/sim.log)

# Scan shift through the 20 chains of the routed changed top
# The lengths come from the routed netlists. Every flop must lie in a chain,
# and the top's flops of a chain must share one clock mux.
# The released routed top's lengths are listed beside them for the reader.
ECO_SCAN := $(ECO_CHECKS)/scan_top

check-scan-top-eco:
	$(call require,$(ECO_FINAL).v $(ECO_PARTITION_ROUTED).v $(TB)/final/$(TOP).v $(ECO_SRC)/tests/scan/blff_scan_tb.sv)
	mkdir -p $(ECO_SCAN)
	python3 scripts/scan_chains.py --netlist $(TB)/final/$(TOP).v --chains 20 --partition $(ECO_PARTITION_ROUTED).v \
	  $(CHECK_LIBS) --out $(ECO_SCAN)/released_chains.hex > $(ECO_SCAN)/released_chains.log \
	  || { tail -3 $(ECO_SCAN)/released_chains.log; exit 1; }
	set -o pipefail; python3 scripts/scan_chains.py --netlist $(ECO_FINAL).v --chains 20 \
	  --partition $(ECO_PARTITION_ROUTED).v --every-flop --one-domain --compare $(ECO_SCAN)/released_chains.hex $(CHECK_LIBS) \
	  --out $(ECO_SCAN)/chains.hex | tee $(ECO_SCAN)/chains.log
	$(call simulate,blff_scan_tb,$(SIM_CELL_MODELS) $(SIM_NETLIST_FLAGS) $(ECO_FINAL).v -DLEVEL_TOP $(ECO_PARTITION_ROUTED).v \
	  views/pll/blff_pll_model.sv -v $(ECO_SRAM_MODEL) $(ECO_SRC)/tests/scan/blff_scan_tb.sv +chains=$(ECO_SCAN)/chains.hex,$(ECO_SCAN)/sim.log)

# Flat timing and clock tree across the changed top and the released partition
# The top's SPEF are the slow and fast extractions of its timing stage, made
# with the kit's maximum and minimum RC rules. The partition is extracted here
# once with the same rules.
ECO_FLAT := $(ECO_CHECKS)/flat
ECO_FLAT_SPEF := $(ECO_FLAT)/spef
ECO_FLAT_INPUTS := $(ECO_FINAL).v $(ECO_FINAL).spef $(ECO_FINAL)_fast.spef $(ECO_PARTITION_ROUTED).v \
  $(ECO_FLAT_SPEF)/$(HARMONIC)_max.spef $(ECO_FLAT_SPEF)/$(HARMONIC)_min.spef $(TOP_SRAM_LIB)
ECO_FLAT_ENV := FLAT_REPORTS=$(ECO_FLAT) FLAT_SRAM_LIB=$(TOP_SRAM_LIB) \
  FLAT_TOP_NETLIST=$(ECO_FINAL).v FLAT_PARTITION_NETLIST=$(ECO_PARTITION_ROUTED).v \
  FLAT_TOP_SPEF=$(ECO_FINAL).spef FLAT_TOP_SPEF_ff_n40C_1v95=$(ECO_FINAL)_fast.spef \
  FLAT_PARTITION_SPEF=$(ECO_FLAT_SPEF)/$(HARMONIC)_max.spef \
  FLAT_PARTITION_SPEF_ff_n40C_1v95=$(ECO_FLAT_SPEF)/$(HARMONIC)_min.spef

# Extract the partition unless both files are there and newer than its DEF
eco-flat-spef:
	$(call require,$(ECO_PARTITION_ROUTED).def)
	@if [ $(ECO_FLAT_SPEF)/$(HARMONIC)_max.spef -nt $(ECO_PARTITION_ROUTED).def ] \
	  && [ $(ECO_FLAT_SPEF)/$(HARMONIC)_min.spef -nt $(ECO_PARTITION_ROUTED).def ]; then \
	  echo "partition SPEF in $(ECO_FLAT_SPEF) newer than $(ECO_PARTITION_ROUTED).def"; exit 0; fi; \
	mkdir -p $(ECO_FLAT_SPEF); \
	test "$(ECO_PARTITION)" = build/harmonic || { echo "flat SPEF: the extraction reads build/harmonic alone"; exit 1; }; \
	EXTRACT_LEVEL=$(HARMONIC) EXTRACT_OUT=$(ECO_FLAT_SPEF) timeout $(CHECK_TIME_LIMIT) $(PNR) $(PNR_FLAGS) \
	  scripts/extract_level.tcl > $(ECO_FLAT_SPEF)/$(HARMONIC).log 2>&1 || { tail -5 $(ECO_FLAT_SPEF)/$(HARMONIC).log; exit 1; }; \
	grep '^extracted' $(ECO_FLAT_SPEF)/$(HARMONIC).log

# One session for each mode
check-flat-timing-eco: check-flat-timing-eco-func check-flat-timing-eco-scan_shift

check-flat-timing-eco-func check-flat-timing-eco-scan_shift: check-flat-timing-eco-%: eco-flat-spef
	$(call require,$(ECO_FLAT_INPUTS))
	$(call run_check,MODE=$* $(ECO_FLAT_ENV) $(PNR) $(PNR_FLAGS) scripts/flat_timing.tcl,$(ECO_FLAT)/timing_$*.log)

check-clock-tree-eco: eco-flat-spef
	$(call require,$(ECO_FLAT_INPUTS))
	$(call run_check,$(ECO_FLAT_ENV) $(PNR) $(PNR_FLAGS) scripts/flat_clock_tree.tcl,$(ECO_FLAT)/clock_tree.log)

# PLL halo and supply on the routed changed top
check-pll-layout-eco:
	$(call require,$(ECO_FINAL).def)
	$(call run_check,CHECK_DEF=$(ECO_FINAL).def openroad -exit -no_init -no_splash scripts/check_pll_layout.tcl,$(ECO_CHECKS)/pll_layout.log)

# Scan capture of the kit's scan flops, and SCE of every scan flop of the routed changed top
check-scan-capture-eco:
	$(call require,$(ECO_FINAL).v $(TOP_SRAM_LIB))
	mkdir -p $(ECO_CHECKS)/scan_capture
	python3 scripts/prove_scan_capture.py $(CHECK_LIBS) --lib $(LIB_TT) --lib $(LIB_FF) \
	  --netlist $(ECO_FINAL).v --out $(ECO_CHECKS)/scan_capture

# Hand-off of the changed top
# The top's views are written by the released flow scripts from the changed
# top's database, in a folder of their own that links that database, so that
# nothing is written beside the layout. The partition, the PLL and their views
# are the released ones. Every product depends on the checksums of the layouts
# it reads, so a new layout of either level remakes it.
ECO_HANDOFF ?= build/handoff_eco
ECO_HANDOFF_WORK := $(ECO_HANDOFF)/work
ECO_HANDOFF_FLAT := $(ECO_HANDOFF_WORK)/flat
ECO_VIEW_BUILD := $(ECO_HANDOFF_WORK)/top
ECO_START_DEF ?= $(TB)/final/$(TOP).def
ECO_START_DB ?= $(TB)/7_fill.odb
ECO_PATCH ?= eco/drive_saturation.patch
ECO_LAYOUT_FILES := $(ECO_BUILD)/7_fill.odb $(ECO_FINAL).def $(ECO_FINAL).gds $(ECO_FINAL).v $(ECO_FINAL).spef \
  $(ECO_FINAL)_fast.spef
ECO_PARTITION_FILES := $(TOP_PARTITION_BUILD)/10_fill.odb $(PARTITION_FINAL).def $(PARTITION_FINAL).gds \
  $(PARTITION_FINAL).v $(PARTITION_VIEWS) $(foreach mode,$(TOP_MODES),$(TOP_PARTITION_BUILD)/views/$(PARTITION)_$(mode).sdc)

# Checksums of the layouts, rewritten only when one of them changes
$(ECO_HANDOFF_WORK)/layout.sha256 $(ECO_HANDOFF_WORK)/partition.sha256: $(ECO_HANDOFF_WORK)/%.sha256: FORCE
	$(call require,$(if $(filter layout,$*),$(ECO_LAYOUT_FILES),$(ECO_PARTITION_FILES)))
	@mkdir -p $(@D)
	@sha256sum $(if $(filter layout,$*),$(ECO_LAYOUT_FILES),$(ECO_PARTITION_FILES)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$* files changed: $@"; fi

# Views of the changed top by the released scripts
ECO_VIEW_SCRIPTS := $(TOP_FLOW)/settings.tcl $(TOP_FLOW)/load.tcl $(TOP_SDC)
ECO_VIEW_KIT := $(ECO_VIEW_BUILD)/kit/$(SRAM)_TT_1p8V_25C.lib
ECO_VIEWS := $(ECO_VIEW_BUILD)/views/$(TOP).lef $(foreach corner,$(TOP_CORNERS),$(ECO_VIEW_BUILD)/views/$(TOP)_$(corner).lib) \
  $(foreach mode,$(TOP_MODES),$(ECO_VIEW_BUILD)/views/$(TOP)_$(mode).sdc)
eco_view = mkdir -p $(ECO_VIEW_BUILD)/logs && ln -sfn $(abspath $(ECO_BUILD)/7_fill.odb) $(ECO_VIEW_BUILD)/7_fill.odb && \
  TOP_BUILD=$(ECO_VIEW_BUILD) $(1) $(call pnr,$(TOP_FLOW)/$(2).tcl,$(ECO_VIEW_BUILD)/logs/$(3).log)

$(ECO_VIEW_KIT): $(SRAM_LIB)
	mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

$(ECO_VIEW_BUILD)/views/$(TOP).lef: $(ECO_HANDOFF_WORK)/layout.sha256 $(ECO_VIEW_KIT) $(TOP_FLOW)/abstract.tcl $(ECO_VIEW_SCRIPTS)
	$(call eco_view,,abstract,abstract)

$(ECO_VIEW_BUILD)/views/$(TOP)_%.lib: $(ECO_HANDOFF_WORK)/layout.sha256 $(ECO_VIEW_KIT) $(TOP_FLOW)/timing_view.tcl $(ECO_VIEW_SCRIPTS)
	$(call eco_view,VIEW_CORNER=$*,timing_view,view_$*)

$(ECO_VIEW_BUILD)/views/$(TOP)_%.sdc: $(ECO_HANDOFF_WORK)/layout.sha256 $(ECO_VIEW_KIT) $(TOP_FLOW)/sdc_view.tcl $(ECO_VIEW_SCRIPTS)
	$(call eco_view,MODE=$*,sdc_view,sdc_$*)

# Routed netlists with supply pins
$(ECO_HANDOFF_WORK)/netlist/$(TOP)_supply.v: $(ECO_HANDOFF_WORK)/layout.sha256 flow/supply_netlist.tcl
	mkdir -p $(ECO_HANDOFF_WORK)/logs
	NETLIST_LEVEL=$(TOP) NETLIST_DB=$(ECO_BUILD)/7_fill.odb NETLIST_OUT=$@ \
	  $(call pnr,flow/supply_netlist.tcl,$(ECO_HANDOFF_WORK)/logs/supply_$(TOP).log)

$(ECO_HANDOFF_WORK)/netlist/$(PARTITION)_supply.v: $(ECO_HANDOFF_WORK)/partition.sha256 flow/supply_netlist.tcl
	mkdir -p $(ECO_HANDOFF_WORK)/logs
	NETLIST_LEVEL=$(PARTITION) NETLIST_DB=$(TOP_PARTITION_BUILD)/10_fill.odb NETLIST_OUT=$@ \
	  $(call pnr,flow/supply_netlist.tcl,$(ECO_HANDOFF_WORK)/logs/supply_$(PARTITION).log)

# Partition parasitics by the kit's maximum and minimum RC rules
$(ECO_HANDOFF_WORK)/spef/$(PARTITION)_max.spef $(ECO_HANDOFF_WORK)/spef/$(PARTITION)_min.spef &: \
  $(ECO_HANDOFF_WORK)/partition.sha256 scripts/extract_level.tcl
	@test "$(TOP_PARTITION_BUILD)" = build/harmonic || { echo "hand-off: partition SPEF only from build/harmonic"; exit 1; }
	mkdir -p $(ECO_HANDOFF_WORK)/spef $(ECO_HANDOFF_WORK)/logs
	EXTRACT_LEVEL=$(PARTITION) EXTRACT_OUT=$(ECO_HANDOFF_WORK)/spef \
	  $(call pnr,scripts/extract_level.tcl,$(ECO_HANDOFF_WORK)/logs/extract_$(PARTITION).log)
	grep '^extracted' $(ECO_HANDOFF_WORK)/logs/extract_$(PARTITION).log

# Flat timing, boundary timing and clock tree on exactly the hand-off's netlists and SPEF
# A negative slack goes into the hand-off with its report; a run without a verdict stops it.
ECO_HANDOFF_FLAT_INPUTS := $(ECO_HANDOFF_WORK)/layout.sha256 $(ECO_HANDOFF_WORK)/partition.sha256 \
  $(ECO_HANDOFF_WORK)/spef/$(PARTITION)_max.spef $(ECO_HANDOFF_WORK)/spef/$(PARTITION)_min.spef \
  $(ECO_VIEW_KIT) $(PLL_VIEWS) $(TOP_SDC) scripts/flat_design.tcl
ECO_HANDOFF_FLAT_ENV := FLAT_REPORTS=$(ECO_HANDOFF_FLAT) FLAT_SRAM_LIB=$(ECO_VIEW_KIT) \
  FLAT_TOP_NETLIST=$(ECO_FINAL).v FLAT_PARTITION_NETLIST=$(PARTITION_FINAL).v \
  FLAT_TOP_SPEF=$(ECO_FINAL).spef FLAT_TOP_SPEF_ff_n40C_1v95=$(ECO_FINAL)_fast.spef \
  FLAT_PARTITION_SPEF=$(ECO_HANDOFF_WORK)/spef/$(PARTITION)_max.spef \
  FLAT_PARTITION_SPEF_ff_n40C_1v95=$(ECO_HANDOFF_WORK)/spef/$(PARTITION)_min.spef

$(ECO_HANDOFF_FLAT)/timing_%.log: $(ECO_HANDOFF_FLAT_INPUTS) scripts/flat_timing.tcl
	mkdir -p $(ECO_HANDOFF_FLAT)
	MODE=$* $(ECO_HANDOFF_FLAT_ENV) $(PNR) $(PNR_FLAGS) scripts/flat_timing.tcl > $@.tmp 2>&1; \
	  grep -q '^flat timing $*: \(PASS\|FAIL\)$$' $@.tmp || { tail -20 $@.tmp; echo "flat timing $*: no verdict"; exit 1; }
	mv $@.tmp $@
	grep -E '^(PASS|FAIL) |^flat timing' $@

$(ECO_HANDOFF_FLAT)/clock_tree.log: $(ECO_HANDOFF_FLAT_INPUTS) scripts/flat_clock_tree.tcl
	mkdir -p $(ECO_HANDOFF_FLAT)
	$(ECO_HANDOFF_FLAT_ENV) $(PNR) $(PNR_FLAGS) scripts/flat_clock_tree.tcl > $@.tmp 2>&1; \
	  grep -q '^flat clock tree: \(PASS\|FAIL\)$$' $@.tmp || { tail -20 $@.tmp; echo "flat clock tree: no verdict"; exit 1; }
	mv $@.tmp $@
	grep -E '^(PASS|FAIL) |^flat clock tree' $@

$(ECO_HANDOFF_FLAT)/boundary_%.rpt: $(ECO_HANDOFF_FLAT_INPUTS) flow/boundary_timing.tcl
	mkdir -p $(ECO_HANDOFF_WORK)/logs
	MODE=$* $(ECO_HANDOFF_FLAT_ENV) $(call pnr,flow/boundary_timing.tcl,$(ECO_HANDOFF_WORK)/logs/boundary_$*.log)
	tail -1 $@ | grep -q '^boundary timing done' || { echo "boundary timing $*: report cut short"; exit 1; }
	tail -1 $(ECO_HANDOFF_WORK)/logs/boundary_$*.log

$(foreach mode,$(TOP_MODES),$(foreach report,setup_ss_100C_1v60 hold_ss_100C_1v60 hold_ff_n40C_1v95,\
  $(eval $(ECO_HANDOFF_FLAT)/$(mode)_$(report).rpt: $(ECO_HANDOFF_FLAT)/timing_$(mode).log)))

# PLL halo and supply on the changed top
$(ECO_HANDOFF_WORK)/$(TOP)_pll_layout.log: $(ECO_HANDOFF_WORK)/layout.sha256 scripts/check_pll_layout.tcl
	CHECK_DEF=$(ECO_FINAL).def openroad -exit -no_init -no_splash scripts/check_pll_layout.tcl > $@.tmp 2>&1; \
	  grep -q '^PLL layout check: \(PASS\|FAIL\)$$' $@.tmp || { tail -20 $@.tmp; echo "PLL layout check: no verdict"; exit 1; }
	mv $@.tmp $@
	grep -E '^(PASS|FAIL) |^PLL layout check' $@

# Scan chains of the routed netlists, for the tester
$(ECO_HANDOFF_WORK)/$(TOP)_scan_chains.txt: $(ECO_HANDOFF_WORK)/layout.sha256 $(ECO_HANDOFF_WORK)/partition.sha256 \
  scripts/scan_chains.py
	python3 scripts/scan_chains.py --netlist $(ECO_FINAL).v --chains 20 --partition $(PARTITION_FINAL).v --every-flop --one-domain \
	  $(CHECK_LIBS) --out $(ECO_HANDOFF_WORK)/$(TOP)_scan_chains.hex > $@.tmp || { cat $@.tmp; exit 1; }
	mv $@.tmp $@
	tail -1 $@

# Files of the hand-off, as source and name in the hand-off folder
ECO_HANDOFF_FILES := \
  $(PARTITION_FINAL).gds:$(PARTITION)/$(PARTITION).gds \
  $(TOP_PARTITION_BUILD)/views/$(PARTITION).lef:$(PARTITION)/$(PARTITION).lef \
  $(foreach corner,$(TOP_CORNERS),$(TOP_PARTITION_BUILD)/views/$(PARTITION)_$(corner).lib:$(PARTITION)/$(PARTITION)_$(corner).lib) \
  $(PARTITION_FINAL).v:$(PARTITION)/$(PARTITION).v \
  $(ECO_HANDOFF_WORK)/netlist/$(PARTITION)_supply.v:$(PARTITION)/$(PARTITION)_supply.v \
  $(ECO_HANDOFF_WORK)/spef/$(PARTITION)_max.spef:$(PARTITION)/$(PARTITION)_max.spef \
  $(ECO_HANDOFF_WORK)/spef/$(PARTITION)_min.spef:$(PARTITION)/$(PARTITION)_min.spef \
  $(foreach mode,$(TOP_MODES),$(TOP_PARTITION_BUILD)/views/$(PARTITION)_$(mode).sdc:$(PARTITION)/$(PARTITION)_$(mode).sdc) \
  $(ECO_FINAL).gds:$(TOP)/$(TOP).gds \
  $(ECO_VIEW_BUILD)/views/$(TOP).lef:$(TOP)/$(TOP).lef \
  $(foreach corner,$(TOP_CORNERS),$(ECO_VIEW_BUILD)/views/$(TOP)_$(corner).lib:$(TOP)/$(TOP)_$(corner).lib) \
  $(ECO_FINAL).v:$(TOP)/$(TOP).v \
  $(ECO_HANDOFF_WORK)/netlist/$(TOP)_supply.v:$(TOP)/$(TOP)_supply.v \
  $(ECO_FINAL).spef:$(TOP)/$(TOP)_max.spef \
  $(ECO_FINAL)_fast.spef:$(TOP)/$(TOP)_min.spef \
  $(foreach mode,$(TOP_MODES),$(ECO_VIEW_BUILD)/views/$(TOP)_$(mode).sdc:$(TOP)/$(TOP)_$(mode).sdc) \
  $(ECO_HANDOFF_WORK)/$(TOP)_scan_chains.txt:$(TOP)/$(TOP)_scan_chains.txt \
  $(ECO_HANDOFF_WORK)/$(TOP)_pll_layout.log:$(TOP)/$(TOP)_pll_layout.log \
  views/pll/blff_pll.lef:blff_pll/blff_pll.lef \
  $(foreach corner,$(TOP_CORNERS),views/pll/blff_pll_$(corner).lib:blff_pll/blff_pll_$(corner).lib) \
  views/pll/blff_pll_model.sv:blff_pll/blff_pll_model.sv \
  doc/pll.rst:blff_pll/pll.rst \
  doc/pll_model.rst:blff_pll/pll_model.rst \
  $(foreach mode,$(TOP_MODES),$(ECO_HANDOFF_FLAT)/timing_$(mode).log:flat_timing/timing_$(mode).log \
    $(ECO_HANDOFF_FLAT)/$(mode)_setup_ss_100C_1v60.rpt:flat_timing/$(mode)_setup_ss_100C_1v60.rpt \
    $(ECO_HANDOFF_FLAT)/$(mode)_hold_ss_100C_1v60.rpt:flat_timing/$(mode)_hold_ss_100C_1v60.rpt \
    $(ECO_HANDOFF_FLAT)/$(mode)_hold_ff_n40C_1v95.rpt:flat_timing/$(mode)_hold_ff_n40C_1v95.rpt \
    $(ECO_HANDOFF_FLAT)/boundary_$(mode).rpt:flat_timing/boundary_$(mode).rpt) \
  $(ECO_HANDOFF_FLAT)/clock_tree.log:flat_timing/clock_tree.log
ECO_HANDOFF_SOURCES := $(foreach file,$(ECO_HANDOFF_FILES),$(firstword $(subst :, ,$(file))))
ECO_HANDOFF_PRODUCTS := $(filter $(ECO_HANDOFF_WORK)/%,$(ECO_HANDOFF_SOURCES))

# Collect, refuse a missing or empty file, and list each file with its size and checksum
.PHONY: handoff-eco
handoff-eco: $(ECO_HANDOFF_PRODUCTS)
	$(call require,$(ECO_HANDOFF_SOURCES) $(ECO_START_DEF) $(ECO_START_DB) $(ECO_PATCH))
	rm -rf $(addprefix $(ECO_HANDOFF)/,$(PARTITION) $(TOP) blff_pll flat_timing MANIFEST SHA256SUMS)
	@for file in $(ECO_HANDOFF_FILES); do \
	  source=$${file%%:*}; target=$(ECO_HANDOFF)/$${file#*:}; \
	  mkdir -p $$(dirname $$target) && cp $$source $$target; \
	done
	@{ echo "hand-off of $(TOP) with $(ECO_PATCH) and $(PARTITION) at commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD || echo ', with local changes')"; \
	  sha256sum $(ECO_START_DEF) $(ECO_START_DB) | sed 's/^/start layout /'; \
	  sha256sum $(ECO_FINAL).def $(PARTITION_FINAL).def | sed 's/^/routed layout /'; \
	  sha256sum $(ECO_PATCH) | sed 's/^/patch /'; \
	  sha256sum $(TOP_SDC) constraints/$(PARTITION).sdc | sed 's/^/constraints /'; } > $(ECO_HANDOFF)/MANIFEST
	python3 scripts/budget_table.py --handoff $(ECO_HANDOFF) --out $(ECO_HANDOFF)/$(PARTITION)/$(PARTITION)_budgets.rst
	@cd $(ECO_HANDOFF) && find $(PARTITION) $(TOP) blff_pll flat_timing -type f | sort | while read -r file; do \
	  printf '%12d  %s  %s\n' $$(stat -c %s $$file) $$(sha256sum $$file | cut -c1-64) $$file; \
	done >> MANIFEST
	cd $(ECO_HANDOFF) && find $(PARTITION) $(TOP) blff_pll flat_timing -type f | sort | xargs sha256sum > SHA256SUMS
	@cat $(ECO_HANDOFF)/MANIFEST
	@grep -h '^flat timing\|^flat clock tree' $(ECO_HANDOFF)/flat_timing/*.log
	@grep -h '^PLL layout check' $(ECO_HANDOFF)/$(TOP)/$(TOP)_pll_layout.log
	@echo "hand-off: $$(wc -l < $(ECO_HANDOFF)/SHA256SUMS) files in $(ECO_HANDOFF)"
