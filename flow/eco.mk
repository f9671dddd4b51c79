# Layout ECO on the routed top

# The ECO starts from the released routed top and its synthesized netlist and
# patches in the registers whose cones differ in ECO_NETLIST.
ECO_LAYOUT := build/eco
ECO_START := $(TB)/7_fill.odb
ECO_REFERENCE := $(TB)/synth/$(TOP).v
ECO_NETLIST := build/eco/synth/$(TOP).v
# Routed netlist of the released top, whose nets the copied cones may reuse
ECO_ROUTED := $(TB)/final/$(TOP).v
ECO_FLOW := flow/eco
ECO_FORCE :=
# Registers that the RTL patch changes or adds: the read path, the handshake
# registers whose decode reads core_side, the clear strobes and the counter
ECO_EXPECT := u_regs.core_rdata* u_regs.state* u_regs.reg_ack* u_regs.reg_rdata* u_regs.xfer_req* \
  u_regs.refused* u_regs.clear_* u_summer.clip_*
ECO_SRAM_LIB := $(ECO_LAYOUT)/kit/$(SRAM)_TT_1p8V_25C.lib
ECO_LIBS := $(LIB_SS) $(ECO_SRAM_LIB) views/pll/blff_pll_ss_100C_1v60.lib $(TOP_PARTITION_VIEWS)/blff_harmonic_ss_100C_1v60.lib

# Released files that the ECO reads
# They are never remade from here: their digests stand in one file, rewritten
# only when one of them changes.
ECO_RELEASED_FILES := $(ECO_START) $(ECO_REFERENCE) $(ECO_ROUTED) $(PARTITION_VIEWS) $(TOP_PARTITION_BUILD)/final/blff_harmonic.gds

$(ECO_LAYOUT)/released.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_RELEASED_FILES) > $@.new || { rm -f $@.new; echo "released files missing: build the released top first"; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Run-time copy of the SRAM view without its 0.04 ns pin slew limit, as the released top reads it
$(ECO_SRAM_LIB): $(SRAM_LIB)
	mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

ECO_COMMON := $(ECO_LAYOUT)/released.sha256 \
  $(call hash,$(ECO_FLOW)/load.tcl $(TOP_FLOW)/settings.tcl $(TOP_FLOW)/load.tcl $(TOP_SDC) $(PLL_VIEWS) $(ECO_SRAM_LIB))
eco_stage = mkdir -p $(ECO_LAYOUT)/logs && BLFF_FLOW=1 TOP_BUILD=$(ECO_LAYOUT) ECO_START=$(ECO_START) \
  ECO_PATCH_TCL=$(ECO_LAYOUT)/patch/patch.tcl $(call pnr,$(ECO_FLOW)/$(1).tcl,$(ECO_LAYOUT)/logs/$(2).log)

# Changed registers and the cones to copy
# The released netlist counts in the digests, since its stamp would make the
# released top a prerequisite.
ECO_NETLIST_STAMP = $(if $(filter $(ECO_REFERENCE),$(ECO_NETLIST)),,$(call hash,$(ECO_NETLIST)))

$(ECO_LAYOUT)/patch/patch.tcl: $(ECO_LAYOUT)/released.sha256 $(ECO_NETLIST_STAMP) \
  $(call hash,scripts/eco_patch.py scripts/netlist.py $(ECO_SRAM_LIB) flow/eco.mk)
	mkdir -p $(@D)
	python3 scripts/eco_patch.py --released $(ECO_REFERENCE) --new $(ECO_NETLIST) $(addprefix --lib ,$(ECO_LIBS)) \
	  $(if $(ECO_ROUTED),--routed $(ECO_ROUTED)) \
	  $(foreach pattern,$(ECO_FORCE),--force '$(pattern)') $(foreach pattern,$(ECO_EXPECT),--expect '$(pattern)') \
	  --tcl $@.tmp --report $(@D)/registers.txt > $(@D)/patch.log 2>&1 || { tail -20 $(@D)/patch.log; exit 1; }
	mv $@.tmp $@
	grep -v '^changed\|^new\|^unchanged' $(@D)/patch.log

# Patch, route, repair and fill
$(ECO_LAYOUT)/1_patch.odb: $(call hash,$(ECO_LAYOUT)/patch/patch.tcl $(ECO_FLOW)/patch.tcl) $(ECO_COMMON)
	$(call eco_stage,patch,1_patch)
	grep '^cells added\|^released cells moved\|^chain' $(ECO_LAYOUT)/logs/1_patch.log

$(ECO_LAYOUT)/1_patch.def: $(ECO_LAYOUT)/1_patch.odb

# Cells whose NPC shapes come too close to a neighbour's, on the patched placement
$(ECO_LAYOUT)/reports/npc_cells.txt: $(call hash,$(ECO_LAYOUT)/1_patch.def flow/harmonic/npc_pairs.py)
	mkdir -p $(@D) $(ECO_LAYOUT)/logs
	klayout -zz -r flow/harmonic/npc_pairs.py -rd def_file=$(ECO_LAYOUT)/1_patch.def -rd out_file=$@ \
	  > $(ECO_LAYOUT)/logs/npc_pairs.log 2>&1 || { tail -20 $(ECO_LAYOUT)/logs/npc_pairs.log; exit 1; }
	tail -2 $(ECO_LAYOUT)/logs/npc_pairs.log

$(ECO_LAYOUT)/2_route.odb: $(call hash,$(ECO_LAYOUT)/1_patch.odb $(ECO_LAYOUT)/reports/npc_cells.txt $(ECO_FLOW)/route.tcl) $(ECO_COMMON)
	$(call eco_stage,route,2_route)
	grep '^routed\|^antenna\|^unrouted\|^wires' $(ECO_LAYOUT)/logs/2_route.log

# Setup and slew on both corners, hold at the fast corner alone, then slew again with the hold cells
$(ECO_LAYOUT)/3_repair.odb: $(call hash,$(ECO_LAYOUT)/2_route.odb $(ECO_FLOW)/repair_setup.tcl $(ECO_FLOW)/repair_hold.tcl \
  $(ECO_FLOW)/repair.tcl) $(ECO_COMMON)
	$(call eco_stage,repair_setup,3_repair_setup)
	$(call eco_stage,repair_hold,3_repair_hold)
	$(call eco_stage,repair,3_repair)
	grep -h '^FIGURE\|^repair' $(ECO_LAYOUT)/logs/3_repair_setup.log $(ECO_LAYOUT)/logs/3_repair_hold.log \
	  $(ECO_LAYOUT)/logs/3_repair.log

$(ECO_LAYOUT)/7_fill.odb: $(call hash,$(ECO_LAYOUT)/3_repair.odb $(ECO_FLOW)/fill.tcl) $(ECO_COMMON)
	$(call eco_stage,fill,7_fill)

$(ECO_LAYOUT)/final/$(TOP).def: $(ECO_LAYOUT)/7_fill.odb

# Stream the patched top as the released top is streamed
$(ECO_LAYOUT)/final/$(TOP).gds: $(ECO_LAYOUT)/released.sha256 $(call hash,$(ECO_LAYOUT)/final/$(TOP).def $(TOP_FLOW)/gds.py)
	mkdir -p $(ECO_LAYOUT)/logs
	klayout -zz -r $(TOP_FLOW)/gds.py -rd def_file=$(ECO_LAYOUT)/final/$(TOP).def -rd out_file=$@ \
	  -rd partition_gds_file=$(TOP_PARTITION_BUILD)/final/blff_harmonic.gds -rd partition_lef_file=$(TOP_PARTITION_VIEWS)/blff_harmonic.lef \
	  > $(ECO_LAYOUT)/logs/gds.log 2>&1 || { tail -20 $(ECO_LAYOUT)/logs/gds.log; exit 1; }
	tail -2 $(ECO_LAYOUT)/logs/gds.log
	klayout -zz -r flow/harmonic/npc_pairs.py -rd def_file=$(ECO_LAYOUT)/final/$(TOP).def \
	  -rd out_file=$(ECO_LAYOUT)/reports/npc_cells_final.txt > $(ECO_LAYOUT)/logs/npc_final.log 2>&1 \
	  || { tail -20 $(ECO_LAYOUT)/logs/npc_final.log; exit 1; }
	grep "NPC gaps" $(ECO_LAYOUT)/logs/npc_final.log

# Routed netlist, SPEF and timing at both corners, by the released script
$(ECO_LAYOUT)/reports/final_timing.txt: $(call hash,$(ECO_LAYOUT)/7_fill.odb $(TOP_FLOW)/final_timing.tcl) $(ECO_COMMON)
	mkdir -p $(ECO_LAYOUT)/logs && TOP_BUILD=$(ECO_LAYOUT) $(call pnr,$(TOP_FLOW)/final_timing.tcl,$(ECO_LAYOUT)/logs/final_timing.log)
	cat $@

$(ECO_LAYOUT)/final/$(TOP).v $(ECO_LAYOUT)/final/$(TOP).spef: $(ECO_LAYOUT)/reports/final_timing.txt

# Picture of the patched top with the new cells marked
doc/images/blff_top_eco.png: $(call hash,$(ECO_LAYOUT)/final/$(TOP).def $(ECO_FLOW)/image.tcl)
	mkdir -p $(ECO_LAYOUT)/logs doc/images
	QT_QPA_PLATFORM=offscreen TOP_BUILD=$(ECO_LAYOUT) TOP_IMAGE=$@ openroad -exit -no_init -no_splash $(ECO_FLOW)/image.tcl \
	  > $(ECO_LAYOUT)/logs/image.log 2>&1 || { tail -20 $(ECO_LAYOUT)/logs/image.log; exit 1; }

# Dry run on the released netlist itself
# The read path's registers are patched with cones copied from the netlist
# that the layout was built from, so the patched layout must stay equal to it.
# The copy reuses no net of the layout here, which would leave nothing to copy.
ECO_DRY := build/eco/dry_run

.PHONY: eco-patch eco-route eco-repair eco-fill eco-gds eco-final-timing eco-image eco-layout eco-dry-run
eco-patch: $(ECO_LAYOUT)/1_patch.odb
eco-route: $(ECO_LAYOUT)/2_route.odb
eco-repair: $(ECO_LAYOUT)/3_repair.odb
eco-fill: $(ECO_LAYOUT)/7_fill.odb
eco-gds: $(ECO_LAYOUT)/final/$(TOP).gds
eco-final-timing: $(ECO_LAYOUT)/reports/final_timing.txt
eco-image: doc/images/blff_top_eco.png
eco-layout: eco-gds eco-final-timing
eco-dry-run:
	$(MAKE) ECO_LAYOUT=$(ECO_DRY) ECO_NETLIST=$(ECO_REFERENCE) ECO_ROUTED= ECO_FORCE='u_regs.core_rdata*' \
	  ECO_EXPECT='u_regs.core_rdata*' $(ECO_DRY)/final/$(TOP).def $(ECO_DRY)/reports/final_timing.txt
