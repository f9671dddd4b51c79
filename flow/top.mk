# Top level flow

TOP := blff_top

# Content stamps, as the Makefile defines them, for the rules below that are read before it does
HASH_DIR ?= build/hash
hash ?= $(patsubst %,$(HASH_DIR)/%.sha256,$(1))
TOP_FLOW := flow/top

# Level: release 1.8's top or the derivative with 256-word schedules, whose module is also blff_top
TOP_LEVEL ?= blff_top
ifeq ($(TOP_LEVEL),blff_top_256)
TB := build/top_256
TOP_SETTINGS := $(TOP_FLOW)/settings_256.tcl
else ifeq ($(TOP_LEVEL),blff_top)
TB ?= build/top
TOP_SETTINGS := $(TOP_FLOW)/settings.tcl
else
$(error TOP_LEVEL must be blff_top or blff_top_256, not $(TOP_LEVEL))
endif
export TOP_SETTINGS
TOP_SUFFIX := $(if $(filter blff_top_256,$(TOP_LEVEL)),_256)
TOP_SDC := constraints/blff_top.sdc
TOP_PARTITION_VIEWS ?= build/harmonic/views
TOP_PARTITION_BUILD ?= build/harmonic
TOP_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

# Sources, include folders and SRAM of the level, from its design description
TOP_DESIGN ?= designs/$(TOP_LEVEL).json
design_entry = $(shell python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))[sys.argv[2]])' $(1) $(2))
TOP_DESIGN_RTL := $(call design_entry,$(TOP_DESIGN),files)
TOP_INC := $(call design_entry,$(TOP_DESIGN),inc)
ifeq ($(strip $(TOP_DESIGN_RTL)),)
$(error no RTL files read from $(TOP_DESIGN))
endif

# The partitions and the PLL are known to synthesis by their Liberty only
TOP_RTL := rtl/blff_pkg.sv $(sort $(filter-out rtl/blff_pkg.sv rtl/blff_harmonic.sv rtl/blff_pll.sv,$(TOP_DESIGN_RTL)))
TOP_HEADERS := $(wildcard $(addsuffix /*.svh,$(TOP_INC)))
PLL_VIEWS := views/pll/blff_pll.lef $(foreach corner,$(TOP_CORNERS),views/pll/blff_pll_$(corner).lib)
PARTITION_VIEWS := $(TOP_PARTITION_VIEWS)/blff_harmonic.lef $(foreach corner,$(TOP_CORNERS),$(TOP_PARTITION_VIEWS)/blff_harmonic_$(corner).lib)

SRAM := $(filter sky130_sram_%,$(call design_entry,$(TOP_DESIGN),macros))
SRAM_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/$(SRAM)_TT_1p8V_25C.lib
TOP_SRAM_LIB := $(TB)/kit/$(SRAM)_TT_1p8V_25C.lib
SRAM_LEF := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$(SRAM).lef
TOP_SRAM_LEF := $(TB)/kit/$(SRAM).lef

TOP_COMMON := $(sort $(TOP_FLOW)/settings.tcl $(TOP_SETTINGS)) $(TOP_FLOW)/load.tcl flow/common/scan.tcl flow/common/spares.tcl $(TOP_SDC) $(PLL_VIEWS) $(PARTITION_VIEWS) $(TOP_SRAM_LIB) $(TOP_SRAM_LEF) \
  $(TB)/partition_views.txt flow/common/mode.mk

export TOP_BUILD := $(TB)
export TOP_SDC
export TOP_PARTITION_VIEWS
top_stage = mkdir -p $(TB)/logs && BLFF_FLOW=1 MODE=$(FLOW_MODE) $(call pnr,$(TOP_FLOW)/$(1).tcl,$(TB)/logs/$(2).log)

# Folder of the partition's views
# The content stamps follow files by name, so views read from another folder
# and back again would leave stages built from the other views in place.
$(TB)/partition_views.txt: FORCE
	@mkdir -p $(@D)
	@echo '$(TOP_PARTITION_VIEWS)' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Run-time copy of the SRAM view without its 0.04 ns pin slew limit, which stops repair
$(TOP_SRAM_LIB): $(SRAM_LIB)
	mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

# Run-time copy of the SRAM's abstract with a gate area on each input pin
# The kit's LEF states none, so nets into the SRAMs would pass the antenna
# check whatever their metal.
$(TOP_SRAM_LEF): $(SRAM_LEF) $(call hash,scripts/lef_antenna.py)
	mkdir -p $(@D)
	python3 scripts/lef_antenna.py $(SRAM_LEF) $@

# Synthesis, partitions, SRAMs and PLL as black boxes
# The partition's views come first by name: make can't reach a view through
# its content stamp, because both the stamp and the view's own inputs would
# need the stamp rule in one chain.
$(TB)/synth/$(TOP).v: $(PARTITION_VIEWS) $(call hash,$(TOP_RTL) $(TOP_HEADERS) $(TOP_SDC) $(SYNTH_SCRIPT) tools/tools.mk flow/common/mode.mk $(TOP_SRAM_LIB) $(PLL_VIEWS) $(PARTITION_VIEWS))
	mkdir -p $(TB)/synth
	MODE=$(FLOW_MODE) $(call synthesize,$(TOP),$(TOP_RTL),$(TOP_SDC),$(TB)/synth,,$(TOP_SRAM_LIB) views/pll/blff_pll_ss_100C_1v60.lib $(TOP_PARTITION_VIEWS)/blff_harmonic_ss_100C_1v60.lib,$(TOP_INC))

# Floorplan, power grid, placement
$(TB)/1_floorplan.odb: $(call hash,$(TB)/synth/$(TOP).v $(TOP_FLOW)/floorplan.tcl $(TOP_COMMON))
	$(call top_stage,floorplan,1_floorplan)

$(TB)/2_pdn.odb: $(call hash,$(TB)/1_floorplan.odb $(TOP_FLOW)/pdn.tcl $(TOP_COMMON))
	$(call top_stage,pdn,2_pdn)

$(TB)/3_place.odb: $(call hash,$(TB)/2_pdn.odb $(TOP_FLOW)/place.tcl $(TOP_FLOW)/scan_swap.tcl $(TOP_FLOW)/spares.tcl $(TOP_FLOW)/scan_stitch.tcl \
  $(TOP_COMMON))
	$(call top_stage,place,3_place)

$(TB)/3_place.def: $(TB)/3_place.odb
	@test -f $@

# Clock tree, routing and fill
$(TB)/4_cts.odb: $(call hash,$(TB)/3_place.odb $(TOP_FLOW)/cts.tcl $(TOP_FLOW)/clock_trunk.tcl $(TOP_COMMON) tools/hooks/cts.tcl tools/hooks/cts_top.tcl tools/hooks/cts_tree.tcl)
	$(call top_stage,cts,4_cts)

$(TB)/5_grt.odb: $(call hash,$(TB)/4_cts.odb $(TOP_FLOW)/global_route.tcl $(TOP_COMMON))
	$(call top_stage,global_route,5_grt)

$(TB)/5_shift.odb: $(call hash,$(TB)/5_grt.odb $(TOP_FLOW)/shift_hold.tcl $(TOP_COMMON))
	$(call top_stage,shift_hold,5_shift)

# Hold repair of the capture cycle, with func's bounds loaded
$(TB)/5_capture.odb: $(call hash,$(TB)/5_shift.odb $(TOP_FLOW)/capture_hold.tcl $(TOP_FLOW)/capture.tcl $(TOP_COMMON))
	$(call top_stage,capture_hold,5_capture)

# Cells whose NPC shapes come too close to a neighbour's, found on the kit's cell layouts
$(TB)/reports/npc_cells.txt: $(call hash,$(TB)/5_capture.odb flow/harmonic/npc_pairs.py)
	mkdir -p $(TB)/reports $(TB)/logs
	klayout -zz -r flow/harmonic/npc_pairs.py -rd def_file=$(TB)/5_capture.def -rd out_file=$@ \
	  > $(TB)/logs/npc_pairs.log 2>&1 || { tail -20 $(TB)/logs/npc_pairs.log; exit 1; }
	tail -2 $(TB)/logs/npc_pairs.log

$(TB)/6_route.odb: $(call hash,$(TB)/5_capture.odb $(TB)/reports/npc_cells.txt $(TOP_FLOW)/detailed_route.tcl $(TOP_COMMON))
	$(call top_stage,detailed_route,6_route)

$(TB)/6_route.def: $(TB)/6_route.odb

# Parasitics of the routed top by sign-off's extraction, for the clock balance
$(TB)/clock_balance/$(TOP)_max.spef: $(call hash,$(TB)/6_route.def $(TOP_PARTITION_VIEWS)/blff_harmonic.lef scripts/extract_level.tcl)
	mkdir -p $(TB)/clock_balance $(TB)/logs
	EXTRACT_LEVEL=$(TOP) EXTRACT_DEF=$(TB)/6_route.def EXTRACT_RC=max EXTRACT_OUT=$(TB)/clock_balance \
	  $(EXTRACT) scripts/extract_level.tcl > $(TB)/logs/clock_balance_extract.log 2>&1 \
	  || { tail -20 $(TB)/logs/clock_balance_extract.log; exit 1; }
	grep '^extracted' $(TB)/logs/clock_balance_extract.log

# Branches of the core clock trimmed to the latest on those parasitics
$(TB)/6_clock.odb: $(call hash,$(TB)/6_route.odb $(TB)/clock_balance/$(TOP)_max.spef $(TB)/reports/npc_cells.txt \
  $(TOP_FLOW)/clock_balance.tcl $(TOP_FLOW)/clock_trunk.tcl $(TOP_COMMON))
	$(call top_stage,clock_balance,6_clock)

# Hold ECO on the routed top at the fast corner alone, then route and slew repair at both
$(TB)/6_eco_hold.odb: $(call hash,$(TB)/6_clock.odb $(TB)/reports/npc_cells.txt $(TOP_FLOW)/eco.tcl $(TOP_COMMON))
	$(call top_stage,eco,6_eco_hold)

$(TB)/6_eco.odb: $(call hash,$(TB)/6_eco_hold.odb $(TOP_FLOW)/eco_route.tcl $(TOP_COMMON))
	$(call top_stage,eco_route,6_eco)

# Cells too close to a neighbour's NPC after the slew repair
$(TB)/reports/npc_cells_eco.txt: $(call hash,$(TB)/6_eco.odb flow/harmonic/npc_pairs.py)
	mkdir -p $(TB)/reports $(TB)/logs
	klayout -zz -r flow/harmonic/npc_pairs.py -rd def_file=$(TB)/6_eco.def -rd out_file=$@ \
	  > $(TB)/logs/npc_pairs_eco.log 2>&1 || { tail -20 $(TB)/logs/npc_pairs_eco.log; exit 1; }
	tail -2 $(TB)/logs/npc_pairs_eco.log

# Hold repair at the fast corner alone once more, after the slew repair
$(TB)/6_eco_final.odb: $(call hash,$(TB)/6_eco.odb $(TB)/reports/npc_cells.txt $(TB)/reports/npc_cells_eco.txt \
  $(TOP_FLOW)/eco_hold_final.tcl $(TOP_COMMON))
	$(call top_stage,eco_hold_final,6_eco_final)

# Capture's hold repair once more on the routed top, with func's bounds loaded
$(TB)/6_eco_capture.odb: $(call hash,$(TB)/6_eco_final.odb $(TOP_FLOW)/eco_capture.tcl $(TOP_FLOW)/capture.tcl $(TOP_COMMON) tools/hooks/eco_capture.tcl)
	$(call top_stage,eco_capture,6_eco_capture)

$(TB)/7_fill.odb: $(call hash,$(TB)/6_eco_capture.odb $(TOP_FLOW)/fill.tcl $(TOP_COMMON))
	$(call top_stage,fill,7_fill)

$(TB)/final/$(TOP).def: $(TB)/7_fill.odb
	@test -f $@

# Stream the routed top with the partitions' and SRAMs' layouts; the PLL stays a black box
$(TB)/final/$(TOP).gds: $(call hash,$(TB)/final/$(TOP).def $(TOP_FLOW)/gds.py) $(TOP_PARTITION_BUILD)/final/blff_harmonic.gds
	mkdir -p $(TB)/logs
	klayout -zz -r $(TOP_FLOW)/gds.py -rd def_file=$(TB)/final/$(TOP).def -rd out_file=$@ -rd sram_master=$(SRAM) \
	  -rd partition_gds_file=$(TOP_PARTITION_BUILD)/final/blff_harmonic.gds -rd partition_lef_file=$(TOP_PARTITION_VIEWS)/blff_harmonic.lef \
	  > $(TB)/logs/gds.log 2>&1 || { tail -20 $(TB)/logs/gds.log; exit 1; }
	tail -2 $(TB)/logs/gds.log
	@test -s $@ || { echo "no GDS written to $@"; exit 1; }
	klayout -zz -r flow/harmonic/npc_pairs.py -rd def_file=$(TB)/final/$(TOP).def \
	  -rd out_file=$(TB)/reports/npc_cells_final.txt > $(TB)/logs/npc_final.log 2>&1 \
	  || { tail -20 $(TB)/logs/npc_final.log; exit 1; }
	grep "NPC gaps" $(TB)/logs/npc_final.log
	@grep -q "^NPC gaps: 0$$" $(TB)/logs/npc_final.log || { echo "NPC gaps left in $(TB)/final/$(TOP).def"; exit 1; }

# Routed netlist and SPEF of the top for flat timing, timing at both corners
$(TB)/reports/final_timing.txt: $(call hash,$(TB)/7_fill.odb $(TOP_FLOW)/final_timing.tcl $(TOP_COMMON))
	$(call top_stage,final_timing,final_timing)

$(TB)/final/$(TOP).v $(TB)/final/$(TOP).spef $(TB)/final/$(TOP)_fast.spef: $(TB)/reports/final_timing.txt

# Worst paths each way between the domains in the capture cycle, on the filled top
$(TB)/reports/capture_paths.rpt: $(call hash,$(TB)/7_fill.odb $(TOP_FLOW)/capture_report.tcl $(TOP_FLOW)/capture.tcl $(TOP_COMMON))
	$(call top_stage,capture_report,capture_report)

$(TB)/reports/timing.txt: $(call hash,$(TB)/3_place.odb $(TOP_FLOW)/timing.tcl $(TOP_COMMON))
	$(call top_stage,timing,timing)

$(TB)/reports/congestion.txt: $(call hash,$(TB)/3_place.odb $(TOP_FLOW)/congestion.tcl $(TOP_COMMON))
	$(call top_stage,congestion,congestion)

# Floorplan targets of the placed top
$(TB)/reports/layout_check.txt: $(call hash,$(TB)/3_place.def scripts/check_top_layout.tcl $(TOP_COMMON))
	mkdir -p $(TB)/reports
	openroad -exit -no_init -no_splash scripts/check_top_layout.tcl > $@.log 2>&1 \
	  || { cat $@.log; exit 1; }
	mv $@.log $@

# Picture of the placed top
doc/images/blff_top$(TOP_SUFFIX)_placed.png: $(call hash,$(TB)/3_place.def $(TOP_FLOW)/image.tcl)
	mkdir -p $(TB)/logs doc/images
	QT_QPA_PLATFORM=offscreen TOP_IMAGE=$@ openroad -exit -no_init -no_splash $(TOP_FLOW)/image.tcl \
	  > $(TB)/logs/image.log 2>&1 || { tail -20 $(TB)/logs/image.log; exit 1; }

top-cts: $(TB)/4_cts.odb
top-grt: $(TB)/5_grt.odb
top-shift-hold: $(TB)/5_shift.odb
top-capture-hold: $(TB)/5_capture.odb
top-route: $(TB)/6_route.odb
top-clock-balance: $(TB)/6_clock.odb
top-eco: $(TB)/6_eco_capture.odb
top-fill: $(TB)/7_fill.odb
top-gds: $(TB)/final/$(TOP).gds
top-final-timing: $(TB)/reports/final_timing.txt $(TOP_PARTITION_BUILD)/reports/final_timing.txt
	cat $<
	@echo "routed netlists and SPEF: $(TB)/final/$(TOP).v $(TB)/final/$(TOP).spef (slow rules; $(TOP)_fast.spef fast)" \
	  "$(TOP_PARTITION_BUILD)/final/blff_harmonic.v $(TOP_PARTITION_BUILD)/final/blff_harmonic.spef"

.PHONY: top-cts top-shift-hold top-capture-hold top-capture-report top-grt top-route top-clock-balance top-eco top-fill top-gds top-final-timing top-synth top-floorplan top-pdn top-place top-timing top-congestion top-check top-image top-early top
top-synth: $(TB)/synth/$(TOP).v
top-floorplan: $(TB)/1_floorplan.odb
top-pdn: $(TB)/2_pdn.odb
top-place: $(TB)/3_place.odb
top-timing: $(TB)/reports/timing.txt
	cat $<
top-congestion: $(TB)/reports/congestion.txt
	head -12 $<
top-check: $(TB)/reports/layout_check.txt
	tail -3 $<
top-image: doc/images/blff_top$(TOP_SUFFIX)_placed.png
top-early: $(TB)/3_place.def
	signoff run signoff/$(TOP_LEVEL).toml --early $< --out build/flow_top$(TOP_SUFFIX)/early

top-capture-report: $(TB)/reports/capture_paths.rpt
top: top-timing top-congestion top-check top-final-timing top-gds top-views top-capture-report

# Views of the routed top: abstract, Liberty per corner, constraints per mode
TOP_MODES := func func_fast scan_shift scan_capture
TOP_VIEWS := $(TB)/views/$(TOP).lef $(foreach corner,$(TOP_CORNERS),$(TB)/views/$(TOP)_$(corner).lib) \
  $(foreach mode,$(TOP_MODES),$(TB)/views/$(TOP)_$(mode).sdc)

$(TB)/views/$(TOP).lef: $(call hash,$(TB)/7_fill.odb $(TOP_FLOW)/abstract.tcl $(TOP_COMMON))
	$(call top_stage,abstract,abstract)

$(TB)/views/$(TOP)_%.lib: $(call hash,$(TB)/7_fill.odb $(TOP_FLOW)/timing_view.tcl $(TOP_COMMON))
	mkdir -p $(TB)/logs && VIEW_CORNER=$* $(call pnr,$(TOP_FLOW)/timing_view.tcl,$(TB)/logs/view_$*.log)

$(TB)/views/$(TOP)_%.sdc: $(call hash,$(TB)/7_fill.odb $(TOP_FLOW)/sdc_view.tcl $(TOP_COMMON))
	mkdir -p $(TB)/logs && MODE=$* $(call pnr,$(TOP_FLOW)/sdc_view.tcl,$(TB)/logs/sdc_$*.log)

$(TOP_PARTITION_BUILD)/views/blff_harmonic_%.sdc: $(call hash,$(TOP_PARTITION_BUILD)/10_fill.odb flow/harmonic/sdc_view.tcl constraints/blff_harmonic.sdc)
	mkdir -p $(TOP_PARTITION_BUILD)/logs && MODE=$* HARMONIC_BUILD=$(TOP_PARTITION_BUILD) \
	  $(call pnr,flow/harmonic/sdc_view.tcl,$(TOP_PARTITION_BUILD)/logs/sdc_$*.log)

# Hand-off views of both levels and of the PLL, collected in one folder
# Views that the level flows don't write are made in HANDOFF_WORK from the
# routed databases: netlists with supply pins, both levels' SPEF at the kit's
# maximum and minimum RC, and flat timing on exactly these SPEF files.
HANDOFF := build/handoff$(TOP_SUFFIX)
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_FLAT := $(HANDOFF_WORK)/flat
PARTITION := blff_harmonic
PARTITION_FINAL := $(TOP_PARTITION_BUILD)/final/$(PARTITION)

# The partition flow writes its routed netlist with its timing report
$(PARTITION_FINAL).v: $(TOP_PARTITION_BUILD)/reports/final_timing.txt

# Parasitics of both levels by the kit's maximum and minimum RC rules
# OpenROAD's extractor, for which the kit's rules are written, extracts them as
# sign-off does. The router's own extractor takes the vias without resistance
# and read 13% more capacitance in the partition from the same rules, which
# timed its paths up to 0.27 ns slower. The extraction script reads the partition
# from build/harmonic alone, so another partition folder would pair its
# netlist with foreign parasitics.
EXTRACT := openroad -exit -no_init -no_splash -threads 4

$(HANDOFF_WORK)/spef/$(PARTITION)_max.spef $(HANDOFF_WORK)/spef/$(PARTITION)_min.spef &: \
  $(call hash,$(PARTITION_FINAL).def scripts/extract_level.tcl)
	@test "$(TOP_PARTITION_BUILD)" = build/harmonic || { echo "hand-off: partition SPEF only from build/harmonic"; exit 1; }
	mkdir -p $(HANDOFF_WORK)/spef $(HANDOFF_WORK)/logs
	EXTRACT_LEVEL=$(PARTITION) EXTRACT_OUT=$(HANDOFF_WORK)/spef $(EXTRACT) scripts/extract_level.tcl \
	  > $(HANDOFF_WORK)/logs/extract_$(PARTITION).log 2>&1 || { tail -20 $(HANDOFF_WORK)/logs/extract_$(PARTITION).log; exit 1; }
	grep '^extracted' $(HANDOFF_WORK)/logs/extract_$(PARTITION).log

$(HANDOFF_WORK)/spef/$(TOP)_max.spef $(HANDOFF_WORK)/spef/$(TOP)_min.spef &: \
  $(call hash,$(TB)/final/$(TOP).def $(TOP_PARTITION_VIEWS)/$(PARTITION).lef scripts/extract_level.tcl)
	mkdir -p $(HANDOFF_WORK)/spef $(HANDOFF_WORK)/logs
	EXTRACT_LEVEL=$(TOP) EXTRACT_OUT=$(HANDOFF_WORK)/spef $(EXTRACT) scripts/extract_level.tcl \
	  > $(HANDOFF_WORK)/logs/extract_$(TOP).log 2>&1 || { tail -20 $(HANDOFF_WORK)/logs/extract_$(TOP).log; exit 1; }
	grep '^extracted' $(HANDOFF_WORK)/logs/extract_$(TOP).log

# Routed netlists with supply pins
$(HANDOFF_WORK)/netlist/$(PARTITION)_supply.v: $(call hash,$(TOP_PARTITION_BUILD)/10_fill.odb flow/supply_netlist.tcl)
	mkdir -p $(HANDOFF_WORK)/logs
	NETLIST_LEVEL=$(PARTITION) NETLIST_DB=$(TOP_PARTITION_BUILD)/10_fill.odb NETLIST_OUT=$@ \
	  $(call pnr,flow/supply_netlist.tcl,$(HANDOFF_WORK)/logs/supply_$(PARTITION).log)

$(HANDOFF_WORK)/netlist/$(TOP)_supply.v: $(call hash,$(TB)/7_fill.odb flow/supply_netlist.tcl)
	mkdir -p $(HANDOFF_WORK)/logs
	NETLIST_LEVEL=$(TOP) NETLIST_DB=$(TB)/7_fill.odb NETLIST_OUT=$@ \
	  $(call pnr,flow/supply_netlist.tcl,$(HANDOFF_WORK)/logs/supply_$(TOP).log)

# Flat timing across both levels on the hand-off's netlists and SPEF
HANDOFF_FLAT_INPUTS := $(TB)/reports/final_timing.txt $(TOP_PARTITION_BUILD)/reports/final_timing.txt \
  $(HANDOFF_WORK)/spef/$(PARTITION)_max.spef $(HANDOFF_WORK)/spef/$(PARTITION)_min.spef \
  $(HANDOFF_WORK)/spef/$(TOP)_max.spef $(HANDOFF_WORK)/spef/$(TOP)_min.spef $(TOP_SRAM_LIB) $(PLL_VIEWS) \
  $(TOP_SDC) scripts/flat_design.tcl
HANDOFF_FLAT_ENV := FLAT_REPORTS=$(HANDOFF_FLAT) FLAT_SRAM_LIB=$(TOP_SRAM_LIB) \
  FLAT_TOP_NETLIST=$(TB)/final/$(TOP).v FLAT_PARTITION_NETLIST=$(PARTITION_FINAL).v \
  FLAT_TOP_SPEF=$(HANDOFF_WORK)/spef/$(TOP)_max.spef FLAT_TOP_SPEF_ff_n40C_1v95=$(HANDOFF_WORK)/spef/$(TOP)_min.spef \
  FLAT_PARTITION_SPEF=$(HANDOFF_WORK)/spef/$(PARTITION)_max.spef \
  FLAT_PARTITION_SPEF_ff_n40C_1v95=$(HANDOFF_WORK)/spef/$(PARTITION)_min.spef

# A negative slack goes into the hand-off with its report; a run without a verdict stops it.
$(HANDOFF_FLAT)/timing_%.log: $(HANDOFF_FLAT_INPUTS) scripts/flat_timing.tcl
	mkdir -p $(HANDOFF_FLAT)
	MODE=$* $(HANDOFF_FLAT_ENV) $(PNR) $(PNR_FLAGS) scripts/flat_timing.tcl > $@.tmp 2>&1; \
	  grep -q '^flat timing $*: \(PASS\|FAIL\)$$' $@.tmp || { tail -20 $@.tmp; echo "flat timing $*: no verdict"; exit 1; }
	mv $@.tmp $@
	grep -E '^(PASS|FAIL) |^flat timing' $@

# Clock insertion and skew across both levels on the same files
$(HANDOFF_FLAT)/clock_tree.log: $(HANDOFF_FLAT_INPUTS) scripts/flat_clock_tree.tcl
	mkdir -p $(HANDOFF_FLAT)
	$(HANDOFF_FLAT_ENV) $(PNR) $(PNR_FLAGS) scripts/flat_clock_tree.tcl > $@.tmp 2>&1; \
	  grep -q '^flat clock tree: \(PASS\|FAIL\)$$' $@.tmp || { tail -20 $@.tmp; echo "flat clock tree: no verdict"; exit 1; }
	mv $@.tmp $@
	grep -E '^(PASS|FAIL) |^flat clock tree' $@

# PLL halo and supply on the routed top
$(HANDOFF_WORK)/$(TOP)_pll_layout.log: $(call hash,$(TB)/final/$(TOP).def scripts/check_pll_layout.tcl)
	mkdir -p $(HANDOFF_WORK)
	CHECK_DEF=$(TB)/final/$(TOP).def openroad -exit -no_init -no_splash scripts/check_pll_layout.tcl > $@.tmp 2>&1; \
	  grep -q '^PLL layout check: \(PASS\|FAIL\)$$' $@.tmp || { tail -20 $@.tmp; echo "PLL layout check: no verdict"; exit 1; }
	mv $@.tmp $@
	grep -E '^(PASS|FAIL) |^PLL layout check' $@

$(HANDOFF_FLAT)/boundary_%.rpt: $(HANDOFF_FLAT_INPUTS) flow/boundary_timing.tcl
	mkdir -p $(HANDOFF_WORK)/logs
	MODE=$* $(HANDOFF_FLAT_ENV) $(call pnr,flow/boundary_timing.tcl,$(HANDOFF_WORK)/logs/boundary_$*.log)
	tail -1 $@ | grep -q '^boundary timing done' || { echo "boundary timing $*: report cut short"; exit 1; }
	tail -1 $(HANDOFF_WORK)/logs/boundary_$*.log

# Scan chains of the routed netlists, for the tester
$(HANDOFF_WORK)/$(TOP)_scan_chains.txt: $(TB)/reports/final_timing.txt $(TOP_PARTITION_BUILD)/reports/final_timing.txt \
  $(PARTITION_VIEWS) $(TOP_SRAM_LIB) scripts/scan_chains.py
	mkdir -p $(HANDOFF_WORK)
	python3 scripts/scan_chains.py --netlist $(TB)/final/$(TOP).v --chains 20 --partition $(PARTITION_FINAL).v \
	  $(CHECK_LIBS) --out $(HANDOFF_WORK)/$(TOP)_scan_chains.hex > $@.tmp || { cat $@.tmp; exit 1; }
	mv $@.tmp $@
	tail -1 $@

# Spare cells of each level in um, from the spare stage's record, which the fill stage held them to
# The lists follow the DEF and the record by content: with the DEF's date alone,
# a list written from an earlier top survived a rebuild of the whole top.
# The spare records come with each level's spare stage, so that an empty build reaches them
$(TOP_PARTITION_BUILD)/reports/spares.txt: $(TOP_PARTITION_BUILD)/4_spare.odb
$(TB)/reports/spares.txt: $(TB)/3_place.odb

$(HANDOFF_WORK)/$(PARTITION)_spares.txt: SPARES_DEF := $(PARTITION_FINAL).def
$(HANDOFF_WORK)/$(TOP)_spares.txt: SPARES_DEF := $(TB)/final/$(TOP).def
$(HANDOFF_WORK)/$(PARTITION)_spares.txt: $(call hash,$(PARTITION_FINAL).def $(TOP_PARTITION_BUILD)/reports/spares.txt)
$(HANDOFF_WORK)/$(TOP)_spares.txt: $(call hash,$(TB)/final/$(TOP).def $(TB)/reports/spares.txt)
$(HANDOFF_WORK)/%_spares.txt:
	mkdir -p $(HANDOFF_WORK)
	@grep -q '^UNITS DISTANCE MICRONS 1000 ;' $(SPARES_DEF) || { echo "$(SPARES_DEF): not 1000 database units a micron"; exit 1; }
	@record=$(patsubst %/final/,%/reports/spares.txt,$(dir $(SPARES_DEF))); test -s $$record || { echo "$$record is missing or empty"; exit 1; }; \
	  { echo "# Spare cells of $*: instance, cell, x and y of the lower left corner in um, orientation"; \
	    echo "# Generated by make handoff from $$record"; \
	    awk 'NF != 5 { print "unread line: " $$0 > "/dev/stderr"; exit 1 } \
	      { printf "%s %s %.3f %.3f %s\n", $$1, $$2, $$3 / 1000, $$4 / 1000, $$5 }' $$record; } > $@.tmp
	mv $@.tmp $@
	@echo "$*: $$(grep -vc '^#' $@) spare cells"

# Files of the hand-off, as source and name in the hand-off folder
HANDOFF_FILES := \
  $(PARTITION_FINAL).gds:$(PARTITION)/$(PARTITION).gds \
  $(TOP_PARTITION_BUILD)/views/$(PARTITION).lef:$(PARTITION)/$(PARTITION).lef \
  $(foreach corner,$(TOP_CORNERS),$(TOP_PARTITION_BUILD)/views/$(PARTITION)_$(corner).lib:$(PARTITION)/$(PARTITION)_$(corner).lib) \
  $(PARTITION_FINAL).v:$(PARTITION)/$(PARTITION).v \
  $(HANDOFF_WORK)/netlist/$(PARTITION)_supply.v:$(PARTITION)/$(PARTITION)_supply.v \
  $(HANDOFF_WORK)/spef/$(PARTITION)_max.spef:$(PARTITION)/$(PARTITION)_max.spef \
  $(HANDOFF_WORK)/spef/$(PARTITION)_min.spef:$(PARTITION)/$(PARTITION)_min.spef \
  $(foreach mode,$(TOP_MODES),$(TOP_PARTITION_BUILD)/views/$(PARTITION)_$(mode).sdc:$(PARTITION)/$(PARTITION)_$(mode).sdc) \
  $(TB)/final/$(TOP).gds:$(TOP)/$(TOP).gds \
  $(TB)/views/$(TOP).lef:$(TOP)/$(TOP).lef \
  $(foreach corner,$(TOP_CORNERS),$(TB)/views/$(TOP)_$(corner).lib:$(TOP)/$(TOP)_$(corner).lib) \
  $(TB)/final/$(TOP).v:$(TOP)/$(TOP).v \
  $(HANDOFF_WORK)/netlist/$(TOP)_supply.v:$(TOP)/$(TOP)_supply.v \
  $(HANDOFF_WORK)/spef/$(TOP)_max.spef:$(TOP)/$(TOP)_max.spef \
  $(HANDOFF_WORK)/spef/$(TOP)_min.spef:$(TOP)/$(TOP)_min.spef \
  $(foreach mode,$(TOP_MODES),$(TB)/views/$(TOP)_$(mode).sdc:$(TOP)/$(TOP)_$(mode).sdc) \
  $(HANDOFF_WORK)/$(TOP)_scan_chains.txt:$(TOP)/$(TOP)_scan_chains.txt \
  $(HANDOFF_WORK)/$(PARTITION)_spares.txt:$(PARTITION)/$(PARTITION)_spares.txt \
  $(HANDOFF_WORK)/$(TOP)_spares.txt:$(TOP)/$(TOP)_spares.txt \
  $(HANDOFF_WORK)/$(TOP)_pll_layout.log:$(TOP)/$(TOP)_pll_layout.log \
  views/pll/blff_pll.lef:blff_pll/blff_pll.lef \
  $(foreach corner,$(TOP_CORNERS),views/pll/blff_pll_$(corner).lib:blff_pll/blff_pll_$(corner).lib) \
  views/pll/blff_pll_model.sv:blff_pll/blff_pll_model.sv \
  doc/pll.rst:blff_pll/pll.rst \
  doc/pll_model.rst:blff_pll/pll_model.rst \
  $(foreach mode,$(TOP_MODES),$(HANDOFF_FLAT)/timing_$(mode).log:flat_timing/timing_$(mode).log \
    $(HANDOFF_FLAT)/$(mode)_setup_ss_100C_1v60.rpt:flat_timing/$(mode)_setup_ss_100C_1v60.rpt \
    $(HANDOFF_FLAT)/$(mode)_hold_ss_100C_1v60.rpt:flat_timing/$(mode)_hold_ss_100C_1v60.rpt \
    $(HANDOFF_FLAT)/$(mode)_hold_ff_n40C_1v95.rpt:flat_timing/$(mode)_hold_ff_n40C_1v95.rpt \
    $(HANDOFF_FLAT)/boundary_$(mode).rpt:flat_timing/boundary_$(mode).rpt) \
  $(HANDOFF_FLAT)/clock_tree.log:flat_timing/clock_tree.log
HANDOFF_SOURCES := $(foreach file,$(HANDOFF_FILES),$(firstword $(subst :, ,$(file))))

# The flat reports come with the timing log of their mode
$(foreach mode,$(TOP_MODES),$(foreach report,setup_ss_100C_1v60 hold_ss_100C_1v60 hold_ff_n40C_1v95,\
  $(eval $(HANDOFF_FLAT)/$(mode)_$(report).rpt: $(HANDOFF_FLAT)/timing_$(mode).log)))

.PHONY: top-views handoff handoff-existing
top-views: $(TOP_VIEWS)

# Hand-off of both levels as they stand, remaking no stage of either level
# The level files are taken as old, so the flat checks and scan chains that
# depend on them directly are removed first to be made again from them.
HANDOFF_LEVEL_FILES := $(filter $(TB)/% $(TOP_PARTITION_BUILD)/%,$(HANDOFF_SOURCES)) \
  $(TB)/7_fill.odb $(TB)/final/$(TOP).def $(TB)/reports/final_timing.txt $(TOP_SRAM_LIB) \
  $(TOP_PARTITION_BUILD)/10_fill.odb $(PARTITION_FINAL).def $(TOP_PARTITION_BUILD)/reports/final_timing.txt \
  $(PARTITION_VIEWS)

handoff-existing:
	rm -rf $(HANDOFF_FLAT) $(HANDOFF_WORK)/$(TOP)_scan_chains.txt
	$(MAKE) $(addprefix -o ,$(sort $(HANDOFF_LEVEL_FILES))) handoff

# Collect, refuse a missing or empty view, and list each file with its size and checksum
handoff: $(HANDOFF_SOURCES)
	rm -rf $(addprefix $(HANDOFF)/,$(PARTITION) $(TOP) blff_pll flat_timing MANIFEST SHA256SUMS)
	@for file in $(HANDOFF_FILES); do \
	  source=$${file%%:*}; target=$(HANDOFF)/$${file#*:}; \
	  test -s $$source || { echo "hand-off: $$source is missing or empty"; exit 1; }; \
	  mkdir -p $$(dirname $$target) && cp $$source $$target; \
	done
	@{ echo "hand-off of $(TOP_LEVEL)$(if $(filter-out $(TOP),$(TOP_LEVEL)), (module $(TOP)),) and $(PARTITION) at commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD || echo ', with local changes')"; \
	  sha256sum $(TB)/final/$(TOP).def $(PARTITION_FINAL).def | sed 's/^/routed layout /'; \
	  sha256sum $(TOP_SDC) constraints/$(PARTITION).sdc | sed 's/^/constraints /'; } > $(HANDOFF)/MANIFEST
	python3 scripts/budget_table.py --handoff $(HANDOFF) --out $(HANDOFF)/$(PARTITION)/$(PARTITION)_budgets.rst
	@cd $(HANDOFF) && find $(PARTITION) $(TOP) blff_pll flat_timing -type f | sort | while read -r file; do \
	  printf '%12d  %s  %s\n' $$(stat -c %s $$file) $$(sha256sum $$file | cut -c1-64) $$file; \
	done >> MANIFEST
	cd $(HANDOFF) && find $(PARTITION) $(TOP) blff_pll flat_timing -type f | sort | xargs sha256sum > SHA256SUMS
	python3 scripts/lef_antenna.py --check $(HANDOFF)/$(TOP)/$(TOP).lef
	python3 scripts/lef_antenna.py --check $(HANDOFF)/$(PARTITION)/$(PARTITION).lef
	@cat $(HANDOFF)/MANIFEST
	@grep -h '^flat timing\|^flat clock tree' $(HANDOFF)/flat_timing/*.log
	@grep -h '^PLL layout check' $(HANDOFF)/$(TOP)/$(TOP)_pll_layout.log
	@echo "hand-off: $$(wc -l < $(HANDOFF)/SHA256SUMS) files in $(HANDOFF)"

# Picture of the routed top
doc/images/blff_top$(TOP_SUFFIX)_routed.png: $(call hash,$(TB)/final/$(TOP).def $(TOP_FLOW)/image_routed.tcl)
	mkdir -p $(TB)/logs doc/images
	QT_QPA_PLATFORM=offscreen TOP_IMAGE=$@ openroad -exit -no_init -no_splash $(TOP_FLOW)/image_routed.tcl \
	  > $(TB)/logs/image_routed.log 2>&1 || { tail -20 $(TB)/logs/image_routed.log; exit 1; }

.PHONY: top-image-routed
top-image-routed: doc/images/blff_top$(TOP_SUFFIX)_routed.png

# Derivative with 256-word schedules
# Each target makes the derivative's stages in build/top_256 in a make of its own.
TOP_256 := build/top_256
.PHONY: top-256 top-256-place top-256-check top-256-congestion top-256-timing top-256-image top-256-image-routed \
  top-256-trunk-bad top-256-region-bad
top-256:
	$(MAKE) TOP_LEVEL=blff_top_256 top
top-256-place:
	$(MAKE) TOP_LEVEL=blff_top_256 top-place
top-256-check:
	$(MAKE) TOP_LEVEL=blff_top_256 top-check
top-256-congestion:
	$(MAKE) TOP_LEVEL=blff_top_256 top-congestion
top-256-timing:
	$(MAKE) TOP_LEVEL=blff_top_256 top-timing
top-256-image:
	$(MAKE) TOP_LEVEL=blff_top_256 top-image
top-256-image-routed:
	$(MAKE) TOP_LEVEL=blff_top_256 top-image-routed

# Stages of the derivative on bad copies of its settings, which must stop on the rows
# Each copy sources the derivative's settings and changes one line. The stage
# runs on the derivative's own database in a folder of its own, and passes
# only when it exits with the error named.
TOP_256_BAD := build/checks/bad/top_256
# bad_stage NAME STAGE DATABASE SETTING ERROR
define bad_stage
	rm -rf $(TOP_256_BAD)/$(1) && mkdir -p $(TOP_256_BAD)/$(1)/reports
	ln -s $(abspath $(TOP_256)/$(3).odb) $(TOP_256_BAD)/$(1)/$(3).odb
	ln -s $(abspath $(TOP_256)/kit) $(TOP_256_BAD)/$(1)/kit
	printf '%s\n' '# Bad copy of the derivative settings' 'source $(abspath $(TOP_FLOW)/settings_256.tcl)' '$(4)' \
	  > $(TOP_256_BAD)/$(1)/settings.tcl
	TOP_BUILD=$(TOP_256_BAD)/$(1) TOP_SETTINGS=$(TOP_256_BAD)/$(1)/settings.tcl BLFF_FLOW=1 MODE=$(FLOW_MODE) \
	  $(PNR) $(PNR_FLAGS) $(TOP_FLOW)/$(2).tcl > $(TOP_256_BAD)/$(1)/stage.log 2>&1; \
	  status=$$?; grep -m1 -o '$(5).*' $(TOP_256_BAD)/$(1)/stage.log | sed 's/^/  stage stopped: /'; \
	  if [ $$status -ne 0 ] && grep -q '$(5)' $(TOP_256_BAD)/$(1)/stage.log; then \
	    echo "$(2) stage on the bad copy $(1): stopped as it must"; \
	  else tail -5 $(TOP_256_BAD)/$(1)/stage.log; echo "$(2) stage on the bad copy $(1): did not stop on the rows"; exit 1; fi
endef

# The trunk's columns 100 um inside the partitions' outer edges put the center line's nodes over the channels
top-256-trunk-bad:
	$(MAKE) TOP_LEVEL=blff_top_256 $(TOP_256)/3_place.odb
	$(call bad_stage,trunk,cts,3_place,set trunk_column_setback -100.0,trunk nodes of lines with sinks lie on no row)

# The broadcast region in the spare width west of the partitions, which the derivative does not have
top-256-region-bad:
	$(MAKE) TOP_LEVEL=blff_top_256 $(TOP_256)/2_pdn.odb
	$(call bad_stage,region,place,2_pdn,set region_groups [lreplace [set region_groups] 1 1 west_spare],the broadcast region .* lies on no row)
