# Trigger edge change: metal-only layout stage on the routed release 1.3 top

TE_LAYOUT := build/trigger_edge
TE_LAYOUT_FLOW := flow/trigger_edge
TE_LAYOUT_MAPPING := eco/trigger_edge_mapping.txt
TE_FINAL := $(TE_LAYOUT)/final

# Released files that the change reads
# They are never remade from here: their digests stand in one file, rewritten
# only when one of them changes, so no rule below can start a stage of either
# released level.
TE_RELEASED_DB := $(TB)/7_fill.odb
TE_RELEASED_DEF := $(TB)/final/$(TOP).def
TE_RELEASED_PARTITION_GDS := $(TOP_PARTITION_BUILD)/final/blff_harmonic.gds
TE_RELEASED_FILES := $(TE_RELEASED_DB) $(TE_RELEASED_DEF) $(PARTITION_VIEWS) $(TE_RELEASED_PARTITION_GDS)

$(TE_LAYOUT)/released.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(TE_RELEASED_FILES) > $@.new || { rm -f $@.new; echo "released files missing: build the release 1.3 top first"; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Run-time copy of the SRAM view without its 0.04 ns pin slew limit, as the released top reads it
TE_SRAM_LIB := $(TE_LAYOUT)/kit/$(SRAM)_TT_1p8V_25C.lib

$(TE_SRAM_LIB): $(SRAM_LIB)
	mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

TE_COMMON := $(TE_LAYOUT)/released.sha256 \
  $(call hash,$(TE_LAYOUT_FLOW)/load.tcl $(TOP_FLOW)/settings.tcl $(TOP_FLOW)/load.tcl $(TOP_SDC) $(PLL_VIEWS) $(TE_SRAM_LIB))
te_stage = mkdir -p $(TE_LAYOUT)/logs && BLFF_FLOW=1 TOP_BUILD=$(TE_LAYOUT) TE_MAPPING_FILE=$(TE_LAYOUT_MAPPING) \
  TE_START_DB=$(TE_RELEASED_DB) $(call pnr,$(TE_LAYOUT_FLOW)/$(1).tcl,$(TE_LAYOUT)/logs/$(2).log)

# Connect the mapping's spare cells
$(TE_LAYOUT)/1_connect.odb: $(call hash,$(TE_LAYOUT_MAPPING) $(TE_LAYOUT_FLOW)/connect.tcl) $(TE_COMMON)
	$(call te_stage,connect,1_connect)
	grep '^mapping\|^nets touched\|^cells as' $(TE_LAYOUT)/logs/1_connect.log

# Route the touched nets incrementally, antennas by layer hopping alone
# The recipe also holds the routed DEF's cells and supply wiring to the
# released DEF and counts the nets whose wiring differs.
$(TE_LAYOUT)/2_route.odb: $(call hash,$(TE_LAYOUT)/1_connect.odb $(TE_LAYOUT_FLOW)/route.tcl $(TE_LAYOUT_FLOW)/rerouted.py \
  tools/hooks/trigger_edge_route.tcl) $(TE_COMMON)
	$(call te_stage,route,2_route)
	grep '^wires taken\|^antenna violations\|^route rule\|^wiring faults\|^cells as\|^diode cells' $(TE_LAYOUT)/logs/2_route.log
	python3 $(TE_LAYOUT_FLOW)/rerouted.py --start $(TE_RELEASED_DEF) --changed $(TE_LAYOUT)/2_route.def \
	  --touched $(TE_LAYOUT)/reports/touched_nets.txt --out $(TE_LAYOUT)/reports/nets_rerouted.txt

# Extract at each corner, time every mode at every corner, write the routed netlist
# The stage stops on any setup, hold, recovery, removal, slew, capacitance or fanout miss.
$(TE_LAYOUT)/reports/timing.txt: $(call hash,$(TE_LAYOUT)/2_route.odb $(TE_LAYOUT_FLOW)/timing.tcl) $(TE_COMMON)
	rm -f $@
	$(call te_stage,timing,timing)
	cat $@

$(TE_FINAL)/$(TOP).v $(TE_FINAL)/$(TOP).spef $(TE_FINAL)/$(TOP)_typical.spef $(TE_FINAL)/$(TOP)_fast.spef: \
  $(TE_LAYOUT)/reports/timing.txt

# Final database and DEF, once the routed top meets timing
$(TE_FINAL)/$(TOP).odb: $(TE_LAYOUT)/2_route.odb $(TE_LAYOUT)/reports/timing.txt
	mkdir -p $(@D)
	cp $(TE_LAYOUT)/2_route.def $(TE_FINAL)/$(TOP).def.tmp
	cp $< $@.tmp
	mv $(TE_FINAL)/$(TOP).def.tmp $(TE_FINAL)/$(TOP).def
	mv $@.tmp $@

$(TE_FINAL)/$(TOP).def: $(TE_FINAL)/$(TOP).odb

# Stream the changed top exactly as the released top is streamed
$(TE_FINAL)/$(TOP).gds: $(TE_LAYOUT)/released.sha256 $(call hash,$(TE_FINAL)/$(TOP).def $(TOP_FLOW)/gds.py)
	mkdir -p $(TE_LAYOUT)/logs $(TE_LAYOUT)/reports
	klayout -zz -r $(TOP_FLOW)/gds.py -rd def_file=$(TE_FINAL)/$(TOP).def -rd out_file=$@ \
	  -rd partition_gds_file=$(TE_RELEASED_PARTITION_GDS) -rd partition_lef_file=$(TOP_PARTITION_VIEWS)/blff_harmonic.lef \
	  > $(TE_LAYOUT)/logs/gds.log 2>&1 || { tail -20 $(TE_LAYOUT)/logs/gds.log; exit 1; }
	tail -2 $(TE_LAYOUT)/logs/gds.log
	klayout -zz -r flow/harmonic/npc_pairs.py -rd def_file=$(TE_FINAL)/$(TOP).def \
	  -rd out_file=$(TE_LAYOUT)/reports/npc_cells_final.txt > $(TE_LAYOUT)/logs/npc_final.log 2>&1 \
	  || { tail -20 $(TE_LAYOUT)/logs/npc_final.log; exit 1; }
	grep "NPC gaps" $(TE_LAYOUT)/logs/npc_final.log
	@grep -q "^NPC gaps: 0$$" $(TE_LAYOUT)/logs/npc_final.log || { echo "NPC gaps left in $(TE_FINAL)/$(TOP).def"; exit 1; }

# Routed picture with the used spare cells and the touched nets marked
doc/images/blff_top_trigger_edge.png: $(call hash,$(TE_FINAL)/$(TOP).def $(TE_LAYOUT_FLOW)/image.tcl $(TE_LAYOUT_MAPPING))
	mkdir -p $(TE_LAYOUT)/logs doc/images
	QT_QPA_PLATFORM=offscreen TOP_BUILD=$(TE_LAYOUT) TE_MAPPING_FILE=$(TE_LAYOUT_MAPPING) TE_IMAGE=$@ \
	  openroad -exit -no_init -no_splash $(TE_LAYOUT_FLOW)/image.tcl > $(TE_LAYOUT)/logs/image.log 2>&1 \
	  || { tail -20 $(TE_LAYOUT)/logs/image.log; exit 1; }
	grep '^marked\|^picture' $(TE_LAYOUT)/logs/image.log

.PHONY: te-connect te-route te-timing te-layout te-image
te-connect: $(TE_LAYOUT)/1_connect.odb
te-route: $(TE_LAYOUT)/2_route.odb
te-timing: $(TE_LAYOUT)/reports/timing.txt
te-layout: $(TE_FINAL)/$(TOP).gds $(TE_FINAL)/$(TOP).v $(TE_FINAL)/$(TOP).spef $(TE_FINAL)/$(TOP)_fast.spef
	@echo "changed top for sign-off: $(TE_FINAL)/$(TOP).def, .gds, .odb, .v, .spef, _typical.spef, _fast.spef"
te-image: doc/images/blff_top_trigger_edge.png

# Bad inputs of the stage's checks, each of which must stop its stage for its own reason
# Mappings: the released mapping with one bad line added. Routed layouts: the
# routed change with one fault. Timing: the routed change under constraints
# with every limit and the clock uncertainty far too tight. The DEF
# comparison: the routed DEF with one spare cell moved by a site.
TE_BAD := $(TE_LAYOUT)/bad
TE_BAD_MAPPING_missing_instance := connect spare_g99_inv_2_0 A net7445
TE_BAD_MAPPING_missing_pin := connect spare_g20_inv_2_1 Z net7445
TE_BAD_MAPPING_missing_net := connect spare_g20_inv_2_1 A trigger_missing
TE_BAD_MAPPING_cell_move := place spare_g20_inv_2_1 47380 544000 N
TE_BAD_MAPPING_net_exists := net net7445
TE_BAD_MAPPING_clock_pin := connect spare_g20_sdfrtp_1_0 CLK net7445
TE_BAD_MAPPING_two_drivers := connect spare_g20_inv_2_1 Y net7445
TE_BAD_REASON_missing_instance := no instance spare_g99_inv_2_0
TE_BAD_REASON_missing_pin := has no pin Z
TE_BAD_REASON_missing_net := no net trigger_missing
TE_BAD_REASON_cell_move := is no mapping operation \(net, connect\): place
TE_BAD_REASON_net_exists := net net7445 exists already
TE_BAD_REASON_clock_pin := is a CLOCK pin
TE_BAD_REASON_two_drivers := net net7445 has 2 drivers
TE_BAD_REASON_open := routing left 0 antenna violations, 0 rule violations and [1-9][0-9]* wiring faults
TE_BAD_REASON_short := route rule violations: [1-9]
TE_BAD_REASON_moved := 1 cells differ from
TE_BAD_REASON_antenna := antenna violations after routing: [1-9]
TE_BAD_MAPPINGS := missing_instance missing_pin missing_net cell_move net_exists clock_pin two_drivers
TE_BAD_LAYOUTS := open short moved antenna
TE_BAD_TIMING_LIMITS := 'set_clock_uncertainty -setup 52.0 [all_clocks]' 'set_clock_uncertainty -hold 2.0 [all_clocks]' \
  'set_max_transition 0.05 [current_design]' 'set_max_capacitance 0.002 [current_design]' 'set_max_fanout 2 [current_design]'
TE_BAD_TIMING_MISSES := setup hold recovery removal slew capacitance fanout
TE_BAD_MISS_setup := setup -[0-9]
TE_BAD_MISS_hold := hold -[0-9]
TE_BAD_MISS_recovery := recovery -[0-9]
TE_BAD_MISS_removal := removal -[0-9]
TE_BAD_MISS_slew := slew: [1-9]
TE_BAD_MISS_capacitance := capacitance: [1-9]
TE_BAD_MISS_fanout := fanout: [1-9]
te_bad_env := TOP_SDC=$(TOP_SDC) TOP_PARTITION_VIEWS=$(TOP_PARTITION_VIEWS) TE_MAPPING_FILE=$(TE_LAYOUT_MAPPING)

# te_must_fail NAME LOG REASON: the run behind LOG ended with an error naming REASON
te_must_fail = if grep -q 'saved \|: PASS\|timing met' $(2) || ! grep -q -E -e '$(3)' $(2); then \
  tail -5 $(2); echo "$(1): the check did not stop on '$(3)'"; exit 1; fi; \
  echo "$(1): stopped as expected ($$(grep -m1 -o -E -e '$(3)' $(2)))";

.PHONY: te-layout-bad
te-layout-bad: $(TE_LAYOUT)/2_route.odb
	rm -rf $(TE_BAD) && mkdir -p $(TE_BAD)/reports $(TE_BAD)/timing/reports
	cp $(TE_LAYOUT)/reports/start_cells.txt $(TE_BAD)/reports/
	@for name in $(TE_BAD_MAPPINGS); do \
	  mkdir -p $(TE_BAD)/mapping_$$name; \
	  { cat $(TE_LAYOUT_MAPPING); echo; } > $(TE_BAD)/mapping_$$name/mapping.txt; \
	done
	$(foreach name,$(TE_BAD_MAPPINGS),echo '$(TE_BAD_MAPPING_$(name))' >> $(TE_BAD)/mapping_$(name)/mapping.txt; \
	  TOP_BUILD=$(TE_BAD)/mapping_$(name) TOP_SDC=$(TOP_SDC) TOP_PARTITION_VIEWS=$(TOP_PARTITION_VIEWS) \
	  TE_MAPPING_FILE=$(TE_BAD)/mapping_$(name)/mapping.txt \
	  TE_START_DB=$(TE_RELEASED_DB) $(PNR) $(PNR_FLAGS) $(TE_LAYOUT_FLOW)/connect.tcl > $(TE_BAD)/mapping_$(name).log 2>&1 || true;)
	@$(foreach name,$(TE_BAD_MAPPINGS),$(call te_must_fail,mapping $(name),$(TE_BAD)/mapping_$(name).log,$(TE_BAD_REASON_$(name))))
	$(foreach kind,$(TE_BAD_LAYOUTS),TE_CHECK_DB=$(TE_LAYOUT)/2_route.odb TE_BAD_KIND=$(kind) TE_BAD_DB=$(TE_BAD)/$(kind).odb \
	  $(call pnr,$(TE_LAYOUT_FLOW)/bad_route.tcl,$(TE_BAD)/make_$(kind).log); \
	  TOP_BUILD=$(TE_BAD) $(te_bad_env) TE_CHECK_DB=$(TE_BAD)/$(kind).odb $(PNR) $(PNR_FLAGS) $(TE_LAYOUT_FLOW)/check_route.tcl \
	  > $(TE_BAD)/layout_$(kind).log 2>&1 || true;)
	@$(foreach kind,$(TE_BAD_LAYOUTS),$(call te_must_fail,routed layout $(kind),$(TE_BAD)/layout_$(kind).log,$(TE_BAD_REASON_$(kind))))
	cp $(TOP_SDC) $(TE_BAD)/timing/$(TOP).sdc
	printf '%s\n' $(TE_BAD_TIMING_LIMITS) >> $(TE_BAD)/timing/$(TOP).sdc
	cp $(TE_LAYOUT)/reports/touched_nets.txt $(TE_BAD)/timing/reports/
	ln -sfn $(abspath $(TE_LAYOUT)/kit) $(TE_BAD)/timing/kit
	TOP_BUILD=$(TE_BAD)/timing $(te_bad_env) TOP_SDC=$(TE_BAD)/timing/$(TOP).sdc TE_TIMING_DB=$(TE_LAYOUT)/2_route.odb \
	  $(PNR) $(PNR_FLAGS) $(TE_LAYOUT_FLOW)/timing.tcl > $(TE_BAD)/timing.log 2>&1 || true
	@$(foreach miss,$(TE_BAD_TIMING_MISSES),$(call te_must_fail,timing $(miss),$(TE_BAD)/timing.log,^miss: [A-Za-z0-9_]+ $(TE_BAD_MISS_$(miss))))
	sed -E 's/^(    - spare_g20_inv_2_1 sky130_fd_sc_hd__inv_2 \+ FIXED \( )46920 /\147380 /' $(TE_LAYOUT)/2_route.def \
	  > $(TE_BAD)/moved.def
	python3 $(TE_LAYOUT_FLOW)/rerouted.py --start $(TE_RELEASED_DEF) --changed $(TE_BAD)/moved.def \
	  --touched $(TE_LAYOUT)/reports/touched_nets.txt --out $(TE_BAD)/moved_rerouted.txt > $(TE_BAD)/moved_def.log 2>&1 || true
	@$(call te_must_fail,DEF comparison moved,$(TE_BAD)/moved_def.log,FAIL 1 components differ)
	@echo "layout stage checks on bad inputs: PASS"
