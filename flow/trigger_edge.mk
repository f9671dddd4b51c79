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
# released DEF, counts the nets whose wiring differs and stops on any diode.
$(TE_LAYOUT)/2_route.odb: $(call hash,$(TE_LAYOUT)/1_connect.odb $(TE_LAYOUT_FLOW)/route.tcl $(TE_LAYOUT_FLOW)/rerouted.py \
  tools/hooks/trigger_edge_route.tcl) $(TE_COMMON)
	$(call te_stage,route,2_route)
	grep '^wires taken\|GRT-0752\|GRT-9010\|^antenna violations\|ANT-9401\|GRT-0302\|^route rule\|^wiring faults\|^cells as' \
	  $(TE_LAYOUT)/logs/2_route.log
	@! grep -E '\b[1-9][0-9]* diodes' $(TE_LAYOUT)/logs/2_route.log || { echo "diodes inserted in the route"; exit 1; }
	@echo "diodes inserted: 0"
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
