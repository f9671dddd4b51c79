# Haapsalu-BLFF build

SHELL := /bin/bash
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

include tools/tools.mk
include flow/common/mode.mk
include flow/top.mk

# Content stamps
# A stage depends on the SHA-256 of its inputs, so it is redone when their content changes, not their dates.
HASH_DIR := build/hash
hash = $(patsubst %,$(HASH_DIR)/%.sha256,$(1))

$(HASH_DIR)/%.sha256: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:
.PHONY: FORCE

# Harmonic partition
HARMONIC := blff_harmonic
HB := build/harmonic
HARMONIC_RTL := $(shell python3 -c 'import json; print(*json.load(open("designs/blff_harmonic.json"))["files"])')
ifeq ($(strip $(HARMONIC_RTL)),)
$(error no RTL files read from designs/blff_harmonic.json)
endif
HARMONIC_SDC := constraints/blff_harmonic.sdc
HARMONIC_FLOW := flow/harmonic
HARMONIC_COMMON := $(HARMONIC_FLOW)/settings.tcl $(HARMONIC_FLOW)/load.tcl $(HARMONIC_SDC) flow/common/scan.tcl \
  flow/common/spares.tcl flow/common/mode.mk

export HARMONIC_BUILD := $(HB)
export HARMONIC_SDC
harmonic_stage = mkdir -p $(HB)/logs && BLFF_FLOW=1 MODE=$(FLOW_MODE) $(call pnr,$(HARMONIC_FLOW)/$(1).tcl,$(HB)/logs/$(2).log)

$(HB)/synth/$(HARMONIC).v: $(call hash,$(HARMONIC_RTL) $(HARMONIC_SDC) $(SYNTH_SCRIPT) tools/tools.mk flow/common/mode.mk)
	mkdir -p $(HB)/synth
	MODE=$(FLOW_MODE) $(call synthesize,$(HARMONIC),$(HARMONIC_RTL),$(HARMONIC_SDC),$(HB)/synth)

$(HB)/1_floorplan.odb: $(call hash,$(HB)/synth/$(HARMONIC).v $(HARMONIC_FLOW)/floorplan.tcl $(HARMONIC_COMMON))
	$(call harmonic_stage,floorplan,1_floorplan)

$(HB)/2_pdn.odb: $(call hash,$(HB)/1_floorplan.odb $(HARMONIC_FLOW)/pdn.tcl $(HARMONIC_COMMON))
	$(call harmonic_stage,pdn,2_pdn)

$(HB)/3_scan.odb: $(call hash,$(HB)/2_pdn.odb $(HARMONIC_FLOW)/scan_swap.tcl $(HARMONIC_COMMON))
	$(call harmonic_stage,scan_swap,3_scan)

$(HB)/4_gpl.odb: $(call hash,$(HB)/3_scan.odb $(HARMONIC_FLOW)/global_place.tcl $(HARMONIC_COMMON))
	$(call harmonic_stage,global_place,4_gpl)

$(HB)/4_spare.odb: $(call hash,$(HB)/4_gpl.odb $(HARMONIC_FLOW)/spares.tcl $(HARMONIC_COMMON))
	$(call harmonic_stage,spares,4_spare)

$(HB)/5_stitch.odb: $(call hash,$(HB)/4_spare.odb $(HARMONIC_FLOW)/scan_stitch.tcl $(HARMONIC_COMMON))
	$(call harmonic_stage,scan_stitch,5_stitch)

$(HB)/6_place.odb: $(call hash,$(HB)/5_stitch.odb $(HARMONIC_FLOW)/place.tcl $(HARMONIC_COMMON))
	$(call harmonic_stage,place,6_place)

$(HB)/7_cts.odb: $(call hash,$(HB)/6_place.odb $(HARMONIC_FLOW)/cts.tcl $(HARMONIC_COMMON) tools/hooks/cts.tcl)
	$(call harmonic_stage,cts,7_cts)

$(HB)/8_grt.odb: $(call hash,$(HB)/7_cts.odb $(HARMONIC_FLOW)/global_route.tcl $(HARMONIC_COMMON))
	$(call harmonic_stage,global_route,8_grt)

# Cells whose NPC shapes come too close to a neighbour's, found on the kit's cell layouts
$(HB)/reports/npc_cells.txt: $(call hash,$(HB)/8_grt.odb $(HARMONIC_FLOW)/npc_pairs.py)
	mkdir -p $(HB)/reports $(HB)/logs
	klayout -zz -r $(HARMONIC_FLOW)/npc_pairs.py -rd def_file=$(HB)/8_grt.def -rd out_file=$@ \
	  > $(HB)/logs/npc_pairs.log 2>&1 || { tail -20 $(HB)/logs/npc_pairs.log; exit 1; }
	tail -2 $(HB)/logs/npc_pairs.log

$(HB)/9_route.odb: $(call hash,$(HB)/8_grt.odb $(HB)/reports/npc_cells.txt $(HARMONIC_FLOW)/detailed_route.tcl $(HARMONIC_COMMON))
	$(call harmonic_stage,detailed_route,9_route)

$(HB)/10_fill.odb: $(call hash,$(HB)/9_route.odb $(HARMONIC_FLOW)/fill.tcl $(HARMONIC_COMMON))
	$(call harmonic_stage,fill,10_fill)

$(HB)/final/$(HARMONIC).def: $(HB)/10_fill.odb
	@test -f $@

# Stream the routed layout with the kit's cells
$(HB)/final/$(HARMONIC).gds: $(call hash,$(HB)/final/$(HARMONIC).def $(HARMONIC_FLOW)/gds.py)
	mkdir -p $(HB)/logs
	klayout -zz -r $(HARMONIC_FLOW)/gds.py -rd def_file=$(HB)/final/$(HARMONIC).def -rd out_file=$@ \
	  > $(HB)/logs/gds.log 2>&1 || { tail -20 $(HB)/logs/gds.log; exit 1; }
	tail -3 $(HB)/logs/gds.log
	klayout -zz -r $(HARMONIC_FLOW)/npc_pairs.py -rd def_file=$(HB)/final/$(HARMONIC).def \
	  -rd out_file=$(HB)/reports/npc_cells_final.txt > $(HB)/logs/npc_final.log 2>&1 \
	  || { tail -20 $(HB)/logs/npc_final.log; exit 1; }
	grep "NPC gaps" $(HB)/logs/npc_final.log

# Picture of the routed partition for the floorplan document
doc/images/blff_harmonic_routed.png: $(call hash,$(HB)/final/$(HARMONIC).def $(HARMONIC_FLOW)/image.tcl)
	mkdir -p $(HB)/logs doc/images
	QT_QPA_PLATFORM=offscreen HARMONIC_IMAGE=$@ openroad -exit -no_init -no_splash $(HARMONIC_FLOW)/image.tcl \
	  > $(HB)/logs/image.log 2>&1 || { tail -20 $(HB)/logs/image.log; exit 1; }

$(HB)/reports/timing.txt: $(call hash,$(HB)/6_place.odb $(HARMONIC_FLOW)/timing.tcl $(HARMONIC_COMMON))
	$(call harmonic_stage,timing,timing)

$(HB)/reports/final_timing.txt: $(call hash,$(HB)/10_fill.odb $(HARMONIC_FLOW)/final_timing.tcl $(HARMONIC_COMMON))
	$(call harmonic_stage,final_timing,final_timing)

$(HB)/6_place.v: $(call hash,$(HB)/6_place.odb $(HARMONIC_FLOW)/netlist.tcl $(HARMONIC_COMMON))
	$(call harmonic_stage,netlist,netlist)

# Views for the top: abstract and one Liberty per corner, each in a session of its own
# They come from the filled layout, or from an earlier stage given as HARMONIC_VIEW_STAGE (6_place, for instance).
HARMONIC_VIEW_STAGE ?= 10_fill
export HARMONIC_VIEW_STAGE
HARMONIC_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HARMONIC_VIEWS := $(HB)/views/$(HARMONIC).lef $(foreach corner,$(HARMONIC_CORNERS),$(HB)/views/$(HARMONIC)_$(corner).lib)

# The abstract is written from the stage's DEF with the LEFs that sign-off reads (flow/harmonic/settings.tcl)
$(HB)/views/$(HARMONIC).lef: $(call hash,$(HB)/$(HARMONIC_VIEW_STAGE).odb $(HARMONIC_FLOW)/abstract.tcl $(HARMONIC_COMMON))
	$(call harmonic_stage,abstract,abstract)

$(HB)/views/$(HARMONIC)_%.lib: $(call hash,$(HB)/$(HARMONIC_VIEW_STAGE).odb $(HARMONIC_FLOW)/timing_view.tcl $(HARMONIC_COMMON))
	mkdir -p $(HB)/logs && VIEW_CORNER=$* BLFF_VIEWS=1 $(call pnr,$(HARMONIC_FLOW)/timing_view.tcl,$(HB)/logs/view_$*.log)

# Floorplan and scan targets of the placed partition
$(HB)/reports/layout_check.txt: $(HB)/6_place.def $(call hash,scripts/check_partition_layout.tcl $(HARMONIC_COMMON))
	mkdir -p $(HB)/reports
	openroad -exit -no_init -no_splash scripts/check_partition_layout.tcl > $@.log 2>&1 \
	  || { cat $@.log; exit 1; }
	mv $@.log $@

$(HB)/6_place.def: $(HB)/6_place.odb
	@test -f $@

$(HB)/reports/layout_check_final.txt: $(HB)/final/$(HARMONIC).def $(call hash,scripts/check_partition_layout.tcl $(HARMONIC_COMMON))
	mkdir -p $(HB)/reports
	CHECK_DEF=$(HB)/final/$(HARMONIC).def openroad -exit -no_init -no_splash scripts/check_partition_layout.tcl \
	  > $@.log 2>&1 || { cat $@.log; exit 1; }
	mv $@.log $@

.PHONY: harmonic-synth harmonic-floorplan harmonic-pdn harmonic-scan harmonic-gpl harmonic-spares harmonic-stitch \
  harmonic-place harmonic-cts harmonic-grt harmonic-route harmonic-fill harmonic-gds harmonic-image harmonic-final-timing \
  harmonic-timing harmonic-views harmonic-check harmonic-check-final harmonic-early harmonic equiv-harmonic \
  equiv-harmonic-final
harmonic-synth: $(HB)/synth/$(HARMONIC).v
harmonic-floorplan: $(HB)/1_floorplan.odb
harmonic-pdn: $(HB)/2_pdn.odb
harmonic-scan: $(HB)/3_scan.odb
harmonic-gpl: $(HB)/4_gpl.odb
harmonic-spares: $(HB)/4_spare.odb
harmonic-stitch: $(HB)/5_stitch.odb
harmonic-place: $(HB)/6_place.odb
harmonic-cts: $(HB)/7_cts.odb
harmonic-grt: $(HB)/8_grt.odb
harmonic-route: $(HB)/9_route.odb
harmonic-fill: $(HB)/10_fill.odb
harmonic-gds: $(HB)/final/$(HARMONIC).gds
harmonic-image: doc/images/blff_harmonic_routed.png
harmonic-final-timing: $(HB)/reports/final_timing.txt
	cat $<
harmonic-timing: $(HB)/reports/timing.txt
	cat $<
harmonic-views: $(HARMONIC_VIEWS)
	@echo "harmonic views: $(HARMONIC_VIEWS)"
harmonic-check: $(HB)/reports/layout_check.txt
	tail -3 $<
harmonic-check-final: $(HB)/reports/layout_check_final.txt
	tail -3 $<
harmonic-early: $(HB)/6_place.def
	signoff run signoff/$(HARMONIC).toml --early $< --out build/flow_partition/early
harmonic: harmonic-timing harmonic-final-timing harmonic-gds harmonic-views harmonic-check harmonic-check-final

# Equivalence of the placed and of the routed partition with its RTL, scan held off
equiv-harmonic: $(HB)/6_place.v $(HB)/synth/$(HARMONIC).v
	$(call equivalence,$(HARMONIC),$(HARMONIC_RTL),$(HB)/equiv,$(HB)/6_place.v,$(HB)/synth/stages)

equiv-harmonic-final: $(HB)/reports/final_timing.txt $(HB)/synth/$(HARMONIC).v
	$(call equivalence,$(HARMONIC),$(HARMONIC_RTL),$(HB)/equiv_final,$(HB)/final/$(HARMONIC).v,$(HB)/synth/stages)


# Equivalence of the head's top with release 1.4
# Release 1.4 patched a copy of release 1.3's sources in the build. The copy is made again from the
# signed-off commit, synthesized with the partition as a black box and proved equal to the head's top
# RTL. Release 1.3's own sources must fail the same proof at the trigger: the level that release 1.3
# takes on adc_cycle_start restarts the frame where the head's edge trigger does not, so every
# difference must lie at a partition's frame strobe (FOLD_TRIGGER_DIFFERENCE, a regular expression).
RELEASE_1_4 := 5eaf457448ce4f0618473e481edb7f23f7475abc
FOLD_TRIGGER_DIFFERENCE := u_harm[0-3][.]sched_frame
RELEASE_1_4_PATCH := eco/trigger_edge.patch
RELEASE_1_3 := c6946f97fafac085253d95cbd30c36b89598b666
FOLD := build/fold
TOP_CLOCK_PORTS := $(shell python3 -c 'import json; print(*[clock["port"] for clock in json.load(open("$(TOP_DESIGN)"))["clocks"]])')
FOLD_BLACKBOXES := blff_harmonic
FOLD_MACRO_LIBS := $(TOP_SRAM_LIB) views/pll/blff_pll_ss_100C_1v60.lib

# Release 1.6 gates the SRAM macros' clock pins in the wrapper, which no earlier release did. Each
# release's sources take FOLD_SRAM_GATING before synthesis, so that the proof of the top holds
# everything outside the wrapper against the release. The wrapper is proved apart against release
# 1.4's own with its test enable held on, where every macro pin must be equal. Release 1.4's wrapper
# takes the test enable port alone (FOLD_WRAPPER_PORT), since the checker wants the same ports. The
# pins count from the second clock, once the gates' latches have loaded the test enable.
FOLD_SRAM_GATING ?= tests/fold/sram_clock_gating.patch
FOLD_WRAPPER_PORT := tests/fold/sram_scan_en_port.patch
FOLD_WRAPPER := blff_sram_512x32
FOLD_WRAPPER_RTL := rtl/blff_clock_gate.sv rtl/blff_sram_512x32.sv
FOLD_WRAPPER_SDC := tests/fold/blff_sram_512x32.sdc
FOLD_WRAPPER_SYNTH := $(FOLD)/wrapper/synth
FOLD_WRAPPER_HELD ?= scan_en: 1

# The head's register port takes core ready through a clk_reg flop of its own, and its sequencer
# holds SEQ_STATUS in the load frame until the first frame has passed. Both changed the units'
# function on purpose, so each release's sources take that mend (FOLD_MEND_PATCH) last, after the
# release's own patch or a bad patch, and the proofs hold the head against the release with the mend
# alone. Release 1.3's sequencer has no START_HELD, so its sources take a patch of their own.
FOLD_MEND := tests/fold/ready_status_mend.patch
FOLD_MEND_1_3 := tests/fold/ready_status_mend_1_3.patch
equiv-release-1-4 equiv-release-1-6 equiv-release-1-6-bad equiv-release-1-7 equiv-release-1-7-bad \
  equiv-release-1-8 equiv-release-1-8-bad: FOLD_MEND_PATCH = $(FOLD_MEND)
equiv-release-1-4-bad: FOLD_MEND_PATCH = $(FOLD_MEND_1_3)

# fold_mend FOLDER: FOLD_MEND_PATCH applied to the sources in FOLDER, with no offset or fuzz
define fold_mend
	$(if $(strip $(FOLD_MEND_PATCH)),@(cd $(1) && patch -p1 --forward --batch --no-backup-if-mismatch \
	  < $(CURDIR)/$(FOLD_MEND_PATCH)) > $(1)/mend.log 2>&1 || { cat $(1)/mend.log; exit 1; })
	@if find $(1) -name '*.rej' -o -name '*.orig' | grep . || grep -i -E 'offset|fuzz' $(1)/mend.log 2> /dev/null; then \
	  echo "$(FOLD_MEND_PATCH) does not apply cleanly"; exit 1; fi
	@echo "$(if $(strip $(FOLD_MEND_PATCH)),mend of $(FOLD_MEND_PATCH) applied,no mend applied) in $(1)"
endef

# release_sources COMMIT FOLDER [PATCH]: rtl, tb, model and tests of the commit, with the commit's PATCH
# applied as release 1.4 applied it
define release_sources
	@git cat-file -e '$(1)^{commit}' 2> /dev/null \
	  || { echo "commit $(1) is not in this checkout: a clone with the whole history is needed"; exit 1; }
	rm -rf $(2) $(2).tar && mkdir -p $(2)
	git archive -o $(2).tar $(1) rtl tb model tests $(3)
	tar -x -f $(2).tar -C $(2)
	$(if $(3),(cd $(2) && patch -p1 --forward --batch --no-backup-if-mismatch < $(3)) > $(2)/patch.log 2>&1 \
	  || { cat $(2)/patch.log; exit 1; })
	@if find $(2) -name '*.rej' -o -name '*.orig' | grep .; then echo "$(3) does not apply cleanly"; exit 1; fi
	@if [ -n '$(3)' ] && grep -i -E 'offset|fuzz' $(2)/patch.log; then echo "$(3) does not apply cleanly"; exit 1; fi
	@echo "sources of $(1)$(if $(3), with $(3)) in $(2)"
	$(call fold_mend,$(2))
endef

# sram_gating FOLDER: FOLD_SRAM_GATING applied to the sources in FOLDER
# The hunks of blff_top.sv may move, since the releases differ above the SRAMs, but none may need fuzz.
define sram_gating
	$(if $(strip $(FOLD_SRAM_GATING)),(cd $(1) && patch -p1 --forward --batch --no-backup-if-mismatch \
	  < $(CURDIR)/$(FOLD_SRAM_GATING)) > $(1)/gating.log 2>&1 || { cat $(1)/gating.log; exit 1; })
	@if find $(1) -name '*.rej' -o -name '*.orig' | grep . || grep -i fuzz $(1)/gating.log; then \
	  echo "$(FOLD_SRAM_GATING) does not apply cleanly"; exit 1; fi
	@echo "$(if $(strip $(FOLD_SRAM_GATING)),SRAM clock gating of $(FOLD_SRAM_GATING) applied,no SRAM clock gating applied) in $(1)"
endef

# fold_proof NAME COMMIT [PATCH] [DIFFERS_AT]: the commit's sources synthesized and proved against the head's
define fold_proof
	$(call release_sources,$(2),$(FOLD)/$(1)/src,$(3))
	$(call sram_gating,$(FOLD)/$(1)/src)
	rm -rf $(FOLD)/$(1)/synth && mkdir -p $(FOLD)/$(1)/synth
	$(call synthesize,$(TOP),$(addprefix $(FOLD)/$(1)/src/,$(TOP_DESIGN_RTL)),$(TOP_SDC),$(FOLD)/$(1)/synth,$(FOLD_BLACKBOXES),$(FOLD_MACRO_LIBS))
	@echo "synthesized: $(FOLD)/$(1)/synth/$(TOP).v"
	$(call equivalence_sources,$(TOP),$(addprefix -I ,$(TOP_INC)) $(TOP_DESIGN_RTL),$(FOLD_BLACKBOXES),$(FOLD)/$(1)/equiv,$(FOLD)/$(1)/synth/$(TOP).v,\
	  $(FOLD)/$(1)/synth/stages,$(FOLD_MACRO_LIBS),$(TOP_CLOCK_PORTS),$(4))
endef

# Partition sources changed for the 10 ns clock and for area, whose registers moved (runs/rtl_10ns.rst,
# runs/rtl_area.rst): they rest on the locked bench, on sign-off's netlist proofs and on the comparison
# with release 1.7 (tests/fold/release_1_6_units.txt, tests/fold/release_1_7_units.txt)
FOLD_PARTITION_CHANGED := rtl/blff_sincos.sv rtl/blff_frame_mac.sv rtl/blff_rotator.sv rtl/blff_demod.sv \
  rtl/blff_remod.sv rtl/blff_harmonic.sv

.PHONY: equiv-release-1-4 equiv-release-1-4-bad
# Prove the fold, then compare the partition's sources, which the proof sees only at their pins
equiv-release-1-4: $(FOLD_MACRO_LIBS)
	@test -n '$(TOP_DESIGN_RTL)' -a -n '$(TOP_CLOCK_PORTS)' || { echo "no RTL files or clocks read from $(TOP_DESIGN)"; exit 1; }
	$(call fold_proof,release_1_4,$(RELEASE_1_4),$(RELEASE_1_4_PATCH))
	@for file in $(filter-out $(FOLD_PARTITION_CHANGED),$(HARMONIC_RTL)); do cmp $$file $(FOLD)/release_1_4/src/$$file || exit 1; done
	@echo "partition sources, seen by the proof only at their pins: equal to release 1.4's but $(FOLD_PARTITION_CHANGED)"
	$(call release_sources,$(RELEASE_1_4),$(FOLD)/wrapper/src,$(RELEASE_1_4_PATCH))
	(cd $(FOLD)/wrapper/src && patch -p1 --forward --batch --no-backup-if-mismatch < $(CURDIR)/$(FOLD_WRAPPER_PORT)) \
	  > $(FOLD)/wrapper/src/port.log 2>&1 || { cat $(FOLD)/wrapper/src/port.log; exit 1; }
	rm -rf $(FOLD_WRAPPER_SYNTH) && mkdir -p $(FOLD_WRAPPER_SYNTH)
	$(call synthesize,$(FOLD_WRAPPER),$(addprefix $(FOLD)/wrapper/src/,$(FOLD_WRAPPER_RTL)),$(FOLD_WRAPPER_SDC),$(FOLD_WRAPPER_SYNTH),,$(TOP_SRAM_LIB))
	@echo "synthesized: $(FOLD_WRAPPER_SYNTH)/$(FOLD_WRAPPER).v"
	$(call equivalence_sources,$(FOLD_WRAPPER),$(FOLD_WRAPPER_RTL),,$(FOLD)/wrapper/equiv,$(FOLD_WRAPPER_SYNTH)/$(FOLD_WRAPPER).v,\
	  $(FOLD_WRAPPER_SYNTH)/stages,$(TOP_SRAM_LIB),clk,,$(FOLD_WRAPPER_HELD),1)
	@echo "head's SRAM wrapper against release 1.4's, $(FOLD_WRAPPER_HELD): PASS"
	@echo "head's top RTL against release 1.4's sources: PASS"

# Put release 1.3's level trigger in place of release 1.4's sources
equiv-release-1-4-bad: $(FOLD_MACRO_LIBS)
	@test -n '$(TOP_DESIGN_RTL)' -a -n '$(TOP_CLOCK_PORTS)' || { echo "no RTL files or clocks read from $(TOP_DESIGN)"; exit 1; }
	$(call fold_proof,release_1_3,$(RELEASE_1_3),,$(FOLD_TRIGGER_DIFFERENCE))
	@echo "head's top RTL against release 1.3's sources, failing at the trigger's frame strobe as it must: PASS"


# Equivalence of the head's units with releases 1.6 and 1.7
# Each proof of a release's list synthesizes the unit from that release's sources and proves it
# equal to the head's RTL with the registers paired by name, every input free. A unit whose
# registers moved is taken off in the list with its reason, and the target names it.
RELEASE_1_6 := 534a57f557c5c23796cabcc9eb6e950f36f46365
RELEASE_1_7 := a7517954d454c27a7c5129044c6af1d1cc1d256e
RELEASE_1_8 := 7eb6fba358edd2a046909fa88cdb0ec29ae0ac5c

# Release of each target, with its list and the clock period its units are synthesized at. The
# period is the one the release builds at (13.333 ns for release 1.6, the 10.0 ns of func_fast for
# release 1.7). It shapes the candidate's synthesis and not the proof.
equiv-release-1-6 equiv-release-1-6-bad: FOLD_RELEASE = 1.6
equiv-release-1-6 equiv-release-1-6-bad: FOLD_COMMIT = $(RELEASE_1_6)
equiv-release-1-6 equiv-release-1-6-bad: FOLD_UNITS = tests/fold/release_1_6_units.txt
equiv-release-1-6 equiv-release-1-6-bad: FOLD_CLOCK_PERIOD = 13.333
equiv-release-1-7 equiv-release-1-7-bad: FOLD_RELEASE = 1.7
equiv-release-1-7 equiv-release-1-7-bad: FOLD_COMMIT = $(RELEASE_1_7)
equiv-release-1-7 equiv-release-1-7-bad: FOLD_UNITS = tests/fold/release_1_7_units.txt
equiv-release-1-7 equiv-release-1-7-bad: FOLD_CLOCK_PERIOD = 10.0
equiv-release-1-8 equiv-release-1-8-bad: FOLD_RELEASE = 1.8
equiv-release-1-8 equiv-release-1-8-bad: FOLD_COMMIT = $(RELEASE_1_8)
equiv-release-1-8 equiv-release-1-8-bad: FOLD_UNITS = tests/fold/release_1_8_units.txt
equiv-release-1-8 equiv-release-1-8-bad: FOLD_CLOCK_PERIOD = 10.0
equiv-release-1-8: FOLD_PARTITION_UNCHANGED = yes

# Release 1.8's register port with the 256-word level's BP_LAST reset value, which the proof of that
# unit at the 512-word depth must find at bp_last
equiv-release-1-8-bad: FOLD_BAD_PATCH = tests/fold/bp_last_reset_255.patch
equiv-release-1-8-bad: FOLD_BAD_UNIT = blff_reg_port
equiv-release-1-8-bad: FOLD_BAD_REGISTER = bp_last
fold_release_folder = $(FOLD)/release_$(subst .,_,$(FOLD_RELEASE))

# One gate of the release's summer changed, which the proof of that unit must find at that register.
# The summer is the same in releases 1.6 and 1.7, so one patch serves both.
FOLD_BAD_PATCH ?= tests/fold/clip_low_gate.patch
FOLD_BAD_UNIT ?= blff_drive_summer
FOLD_BAD_REGISTER ?= clip_low

define newline


endef

# Proofs of the list, one word each: NAME|MODULE|CLOCKS|CONTROLS|PARAMETERS|BOXES
fold_proofs = $(shell python3 scripts/fold_units.py proofs $(FOLD_UNITS))
fold_field = $(filter-out -,$(subst $(comma), ,$(word $(1),$(subst |, ,$(2)))))

# commit_sources COMMIT FOLDER [PATCH]: rtl and designs of the commit, with PATCH of the head applied
define commit_sources
	@git cat-file -e '$(1)^{commit}' 2> /dev/null \
	  || { echo "commit $(1) is not in this checkout: a clone with the whole history is needed"; exit 1; }
	@rm -rf $(2) $(2).tar && mkdir -p $(2)
	@git archive -o $(2).tar $(1) rtl designs && tar -x -f $(2).tar -C $(2)
	$(if $(3),@(cd $(2) && patch -p1 --forward --batch --no-backup-if-mismatch < $(CURDIR)/$(3)) > $(2)/patch.log 2>&1 \
	  || { cat $(2)/patch.log; exit 1; })
	@if find $(2) -name '*.rej' -o -name '*.orig' | grep . || grep -i -E 'offset|fuzz' $(2)/patch.log 2> /dev/null; then \
	  echo "$(3) does not apply cleanly"; exit 1; fi
	@echo "sources of $(1)$(if $(3), with $(3)) in $(2)"
	$(call fold_mend,$(2))
endef

# Files of the top's design description in the sources of FOLDER, read once they are there
fold_release_rtl = $(addprefix $(1)/,$(shell python3 -c 'import json; print(*json.load(open("$(1)/designs/blff_top.json"))["files"])'))

# fold_unit FOLDER SOURCES PROOF [DIFFERS_AT]: one proof of the list against the sources in SOURCES
fold_sdc = $(1)/clocks/$(call fold_field,1,$(2)).sdc

define fold_unit
	@mkdir -p $(1)/clocks && printf 'create_clock -name %s -period $(FOLD_CLOCK_PERIOD) [get_ports %s]\n' \
	  $(foreach clock,$(call fold_field,3,$(3)),$(clock) $(clock)) > $(call fold_sdc,$(1),$(3))
	$(call paired_proof,$(call fold_field,2,$(3)),$(TOP_DESIGN_RTL),$(call fold_release_rtl,$(2)),$(call fold_sdc,$(1),$(3)),$(1)/$(call fold_field,1,$(3)),$(call fold_field,3,$(3)),$(call fold_field,4,$(3)),$(call fold_field,5,$(3)),$(call fold_field,6,$(3)),$(FOLD_MACRO_LIBS),$(4),$(TOP_INC))
endef

# Take the release's sources before its recipe, whose proofs read the release's file list as make
# expands them. The shorter stem picks the second rule for a folder ending in _bad.
$(FOLD)/release_%/src/designs/blff_top.json: FORCE
	$(call commit_sources,$(RELEASE_$*),$(FOLD)/release_$*/src)

$(FOLD)/release_%_bad/src/designs/blff_top.json: FORCE
	$(call commit_sources,$(RELEASE_$*),$(FOLD)/release_$*_bad/src,$(FOLD_BAD_PATCH))

.PHONY: equiv-release-1-6 equiv-release-1-6-bad equiv-release-1-7 equiv-release-1-7-bad equiv-release-1-8 equiv-release-1-8-bad
equiv-release-1-6: $(FOLD)/release_1_6/src/designs/blff_top.json
equiv-release-1-6-bad: $(FOLD)/release_1_6_bad/src/designs/blff_top.json
equiv-release-1-7: $(FOLD)/release_1_7/src/designs/blff_top.json
equiv-release-1-7-bad: $(FOLD)/release_1_7_bad/src/designs/blff_top.json
equiv-release-1-8: $(FOLD)/release_1_8/src/designs/blff_top.json
equiv-release-1-8-bad: $(FOLD)/release_1_8_bad/src/designs/blff_top.json

# Prove every unit of the release's list, then report and judge them all
equiv-release-1-6 equiv-release-1-7 equiv-release-1-8: $(FOLD_MACRO_LIBS)
	@python3 scripts/fold_units.py proofs $(FOLD_UNITS) > /dev/null
	@test -n '$(TOP_DESIGN_RTL)' || { echo "no RTL files read from $(TOP_DESIGN)"; exit 1; }
	@find $(fold_release_folder) -mindepth 2 -maxdepth 2 -name result.txt -delete
	@echo "proving the units of $(FOLD_UNITS) against release $(FOLD_RELEASE) ($(FOLD_COMMIT)), clocks at $(FOLD_CLOCK_PERIOD) ns"
	$(foreach proof,$(fold_proofs),$(call fold_unit,$(fold_release_folder),$(fold_release_folder)/src,$(proof))$(newline))
	@python3 scripts/fold_units.py report $(FOLD_UNITS) $(fold_release_folder)
	$(if $(FOLD_PARTITION_UNCHANGED),@for file in $(HARMONIC_RTL); do cmp $$file $(fold_release_folder)/src/$$file || exit 1; done; \
	  echo "partition sources boxed in every proof: equal to release $(FOLD_RELEASE)'s")
	@echo "head's units against release $(FOLD_RELEASE), registers paired by name: PASS"

# Put the bad patch into the release's unit, whose proof must find it
equiv-release-1-6-bad equiv-release-1-7-bad equiv-release-1-8-bad: $(FOLD_MACRO_LIBS)
	@test -n '$(filter $(FOLD_BAD_UNIT)|%,$(fold_proofs))' || { echo "$(FOLD_BAD_UNIT) is not on $(FOLD_UNITS)"; exit 1; }
	$(call fold_unit,$(fold_release_folder)_bad,$(fold_release_folder)_bad/src,$(filter $(FOLD_BAD_UNIT)|%,$(fold_proofs)),$(FOLD_BAD_REGISTER))
	@grep -q '^pass:' $(fold_release_folder)_bad/$(FOLD_BAD_UNIT)/result.txt
	@echo "$(FOLD_BAD_UNIT) of release $(FOLD_RELEASE) with $(FOLD_BAD_PATCH) against the head, failing at $(FOLD_BAD_REGISTER) as it must: PASS"

# Release 1.8's sources without the mend, whose proofs of the two mended units must fail where the
# mend changed them. The sequencer may differ only at its two status outputs. The register port may
# differ only where core ready is read (the handshake and the read data), with core_ready the one
# register without a partner.
FOLD_UNMENDED := $(FOLD)/release_1_8_unmended
FOLD_UNMENDED_SEQUENCER := status_(loading|running)
FOLD_UNMENDED_PORT := core_ready|state|reg_ack|refused|xfer_req|ready_at_start|reg_rdata
equiv-release-1-8-unmended-bad: FOLD_RELEASE = 1.8
equiv-release-1-8-unmended-bad: FOLD_UNITS = tests/fold/release_1_8_units.txt
equiv-release-1-8-unmended-bad: FOLD_CLOCK_PERIOD = 10.0

$(FOLD_UNMENDED)/src/designs/blff_top.json: FORCE
	$(call commit_sources,$(RELEASE_1_8),$(FOLD_UNMENDED)/src)

.PHONY: equiv-release-1-8-unmended-bad
equiv-release-1-8-unmended-bad: $(FOLD_UNMENDED)/src/designs/blff_top.json $(FOLD_MACRO_LIBS)
	@test -z '$(FOLD_MEND_PATCH)' || { echo "the unmended sources must not take $(FOLD_MEND_PATCH)"; exit 1; }
	@test -n '$(filter blff_sequencer|%,$(fold_proofs))' -a -n '$(filter blff_reg_port|%,$(fold_proofs))' \
	  || { echo "blff_sequencer and blff_reg_port must both be on $(FOLD_UNITS)"; exit 1; }
	$(call fold_unit,$(FOLD_UNMENDED),$(FOLD_UNMENDED)/src,$(filter blff_sequencer|%,$(fold_proofs)),$(FOLD_UNMENDED_SEQUENCER))
	$(call fold_unit,$(FOLD_UNMENDED),$(FOLD_UNMENDED)/src,$(filter blff_reg_port|%,$(fold_proofs)),$(FOLD_UNMENDED_PORT))
	@grep -q '^pass:' $(FOLD_UNMENDED)/blff_sequencer/result.txt && grep -q '^pass:' $(FOLD_UNMENDED)/blff_reg_port/result.txt
	@echo "blff_sequencer and blff_reg_port of release 1.8 without $(FOLD_MEND) against the head, failing where the mend changed them as they must: PASS"


# Testbench cases, written by the reference model at the package's TRIG_WIDTH
TRIG_WIDTH := $(shell sed -n 's/.*localparam int TRIG_WIDTH = \([0-9]*\);.*/\1/p' rtl/blff_pkg.sv)
CASES_GEN := tests/cases/make_cases.py
SPEED_GRADE_GEN := tests/speed_grade/make_speed_grade.py

.PHONY: cases cases-check
cases:
	python3 $(CASES_GEN) --width $(TRIG_WIDTH) --out tests/cases
	python3 $(SPEED_GRADE_GEN) --width $(TRIG_WIDTH) --out tests/cases

cases-check:
	rm -rf build/cases && mkdir -p build/cases
	python3 $(CASES_GEN) --width $(TRIG_WIDTH) --out build/cases
	python3 $(SPEED_GRADE_GEN) --width $(TRIG_WIDTH) --out build/cases
	diff -r -x '*.py' -x '__pycache__' tests/cases build/cases
	@echo "cases: committed cases equal the regenerated ones"

# Cases of the 256-word derivative, from the same model at 256 words
CASES_256_GEN := tests/cases_256/make_cases_256.py

.PHONY: cases-256 cases-256-check
cases-256:
	python3 $(CASES_256_GEN) --width $(TRIG_WIDTH) --out tests/cases_256

cases-256-check:
	rm -rf build/cases_256 && mkdir -p build/cases_256
	python3 $(CASES_256_GEN) --width $(TRIG_WIDTH) --out build/cases_256
	diff -r -x '*.py' -x '__pycache__' tests/cases_256 build/cases_256
	@echo "cases-256: committed cases equal the regenerated ones"

# Cores of each sign-off run that CI starts (empty: the command's own choice). CI runs lanes side
# by side and gives each run a share of the machine.
SIGNOFF_CORES ?=
SIGNOFF_J = $(if $(strip $(SIGNOFF_CORES)),-j $(SIGNOFF_CORES))

# Sign-off of the function: testbench, design description, coverage and mutants
.PHONY: function-top function-top-256 function-harmonic early-top early-harmonic
function-top:
	signoff run $(SIGNOFF_J) signoff/blff_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/function_top

function-top-256:
	signoff run $(SIGNOFF_J) signoff/blff_top_256.toml --only lock,design,bench,coverage,mutants --out build/signoff/function_top_256

function-harmonic:
	signoff run $(SIGNOFF_J) signoff/blff_harmonic.toml --only lock,design,bench,coverage,mutants --out build/signoff/function_harmonic

# Extra mutant draws of the partition that reach the reset ramps of partition_edges
HARMONIC_MUTANT_SEEDS ?= 3 5 6
.PHONY: function-harmonic-draws
function-harmonic-draws: $(addprefix function-harmonic-draw-,$(HARMONIC_MUTANT_SEEDS))

# One draw, by its seed
function-harmonic-draw-%: FORCE
	signoff run $(SIGNOFF_J) signoff/blff_harmonic.toml --only lock,design,mutants --seed $* \
	  --out build/signoff/function_harmonic_seed$*

# Partition mutants on copies of the RTL, each expected to be caught or to survive
PARTITION_MUTANT_LIST ?= tests/mutants/partition/mutants.txt
.PHONY: partition-mutant-copies
partition-mutant-copies:
	python3 tests/mutants/partition/run_copies.py --list $(PARTITION_MUTANT_LIST) --jobs 4

# Mutants of the top's own logic that the default draw leaves: these draws put
# them on the tests that catch them (seeds 2 and 15: PLL_CTRL, the working
# copies, the last frame of a long segment and the PLL's divider pins; seed
# 17: the aimed core resets, the waiting table writes and test mode)
TOP_MUTANT_SEEDS := 2 15 17
.PHONY: function-top-draws
function-top-draws: $(addprefix function-top-draw-,$(TOP_MUTANT_SEEDS))

# One draw, by its seed
function-top-draw-%: FORCE
	signoff run $(SIGNOFF_J) signoff/blff_top.toml --only lock,design,mutants --seed $* \
	  --out build/signoff/function_top_seed$*

# The same draws on the derivative, outside CI for their length (about 25 minutes at four cores)
.PHONY: function-top-256-draws
function-top-256-draws:
	for seed in $(TOP_MUTANT_SEEDS); do \
	  signoff run signoff/blff_top_256.toml --only lock,design,mutants --seed $$seed \
	    --out build/signoff/function_top_256_seed$$seed || exit 1; \
	done

# Mutants of the top that no bench run can show, each on a patched copy of rtl/,
# and once on a list with a wrong expectation, which must fail
MUTANT_OUTCOMES ?= tests/mutants/top/outcomes.txt
.PHONY: mutants-top mutants-top-bad
mutants-top:
	python3 tests/mutants/run_mutants.py --outcomes $(MUTANT_OUTCOMES) --out build/mutants/top

mutants-top-bad:
	mkdir -p build/mutants
	python3 tests/mutants/run_mutants.py --outcomes tests/mutants/top/bad_outcomes.txt --out build/mutants/top_bad \
	  > build/mutants/top_bad.log 2>&1; test $$? -eq 1
	grep -q '^0 passed, 1 failed$$' build/mutants/top_bad.log
	@echo "mutants: the list with a wrong expectation fails, as it must"

# The same on the derivative's runs and cases
MUTANT_OUTCOMES_256 ?= tests/mutants/top_256/outcomes.txt
.PHONY: mutants-top-256 mutants-top-256-bad
mutants-top-256:
	python3 tests/mutants/run_mutants.py --design designs/blff_top_256.json --outcomes $(MUTANT_OUTCOMES_256) \
	  --out build/mutants/top_256

mutants-top-256-bad:
	mkdir -p build/mutants
	python3 tests/mutants/run_mutants.py --design designs/blff_top_256.json --outcomes tests/mutants/top/bad_outcomes.txt \
	  --out build/mutants/top_256_bad > build/mutants/top_256_bad.log 2>&1; test $$? -eq 1
	grep -q '^0 passed, 1 failed$$' build/mutants/top_256_bad.log
	@echo "mutants: the derivative's list with a wrong expectation fails, as it must"

# Every mutant copy of both levels, outside CI for its length (about 22 minutes)
.PHONY: mutant-copies
mutant-copies: mutants-top mutants-top-bad mutants-top-256 mutants-top-256-bad partition-mutant-copies

early-harmonic: $(HB)/6_place.def
	signoff run $(SIGNOFF_J) signoff/blff_harmonic.toml --early $< --out build/signoff/early_harmonic

early-top: $(TB)/3_place.def
	signoff run $(SIGNOFF_J) signoff/blff_top.toml --early $< --out build/signoff/early_top

# Early sign-off of the placed derivative
.PHONY: early-top-256
early-top-256:
	$(MAKE) TOP_LEVEL=blff_top_256 build/top_256/3_place.def
	signoff run $(SIGNOFF_J) signoff/blff_top_256.toml --early build/top_256/3_place.def --out build/signoff/early_top_256

# Continuous integration: function, partition and top to placement, equivalence, early sign-off, layout targets
.PHONY: ci all
# CI runs three lanes side by side, each one step at a time. The first builds the partition's and the
# tops' placements and runs the checks on them; the other two run the function
# sign-offs and mutant draws, which read only the RTL, the bench and the cases. The runs of the top's
# configurations start once the partition's timing views are written (mark:views, after top-timing),
# since sign-off reads them among its inputs. A sign-off run alone keeps about eight cores busy on
# average, so each takes CI_SIGNOFF_CORES cores.
CI_LANE_BUILD := harmonic-timing top-timing mark:views harmonic-check-bad harmonic-check \
  equiv-harmonic early-harmonic \
  top-check early-top check-registers check-sram-pins check-sram-pins-bad check-reset-x check-scan-harmonic \
  check-utilization area-breakdown-synthesis area-breakdown-bad \
  check-drive-status check-spares-placed check-spares-bad equiv-release-1-4 equiv-release-1-4-bad \
  equiv-release-1-6 equiv-release-1-6-bad equiv-release-1-7 equiv-release-1-7-bad equiv-release-1-8 equiv-release-1-8-bad \
  equiv-release-1-8-unmended-bad compare-release-1-7 compare-release-1-7-bad \
  early-top-256 top-256-check check-utilization-256 check-utilization-256-bad top-256-trunk-bad top-256-region-bad \
  check-registers-256 check-sram-pins-256 check-reset-x-256 check-spares-placed-256 \
  check-lef-antenna check-lef-antenna-bad check-lef-antenna-256 check-view-gate-area check-view-gate-area-bad
CI_LANE_FUNCTION := cases-check cases-256-check bench-ratio-misses bench-ratio-misses-256 check-window-256 \
  check-window-256-bad check-seq-status check-seq-status-bad check-core-reset check-core-reset-bad \
  function-harmonic function-harmonic-draw-3 wait:views function-top-256 function-top-draw-17
CI_LANE_DRAWS := function-harmonic-draw-5 function-harmonic-draw-6 wait:views function-top function-top-draw-2 \
  function-top-draw-15
CI_SIGNOFF_CORES ?= 8
CI_STEPS := $(filter-out mark:% wait:%,$(CI_LANE_BUILD) $(CI_LANE_FUNCTION) $(CI_LANE_DRAWS))

# A failing step stops every lane before its next step, and fails CI
ci:
	CI_MAKE_FLAGS='SIGNOFF_CORES=$(CI_SIGNOFF_CORES)' MAKE='$(MAKE)' bash scripts/ci_lanes.sh build/ci \
	  '$(CI_LANE_BUILD)' '$(CI_LANE_FUNCTION)' '$(CI_LANE_DRAWS)'

all: harmonic top

# Locked cases that fail at the 4:1 ratio of the 100 MHz grade (tests/speed_grade/misses.rst)
# Their aimed accesses are planned for 3:1, so they stay out of the extra bench. Each must still
# fail with its listed message; one that passes belongs in the extra bench again.
RATIO_MISSES = $(CHECKS)/ratio_misses
.PHONY: bench-ratio-misses
bench-ratio-misses:
	mkdir -p $(RATIO_MISSES)
	$(call simulate_miss,blff_tb,designs/blff_top.f,+test=registers +period_of=core +period_ns=10.0,\
	  $(RATIO_MISSES)/registers.log,no clk_reg edge puts a read of 0xa05 between samples 406 and 412)
	$(call simulate_miss,blff_tb,designs/blff_top.f,+test=saturation +then=drive_status +period_of=core +period_ns=10.0,\
	  $(RATIO_MISSES)/saturation.log,no clk_reg edge within 700 puts a DRIVE_STATUS clear on the last clipped word of a run)

# The same two runs on the derivative's cases, listed misses of its extra bench as well
RATIO_MISSES_256 = $(CHECKS)/ratio_misses_256
.PHONY: bench-ratio-misses-256
bench-ratio-misses-256:
	mkdir -p $(RATIO_MISSES_256)
	$(call simulate_miss,blff_tb,designs/blff_top_256.f,+test=registers +period_of=core +period_ns=10.0 +cases=tests/cases_256,\
	  $(RATIO_MISSES_256)/registers.log,no clk_reg edge puts a read of 0xa05 between samples 406 and 412)
	$(call simulate_miss,blff_tb,designs/blff_top_256.f,+test=saturation +then=drive_status +period_of=core +period_ns=10.0 +cases=tests/cases_256,\
	  $(RATIO_MISSES_256)/saturation.log,no clk_reg edge within 700 puts a DRIVE_STATUS clear on the last clipped word of a run)

# Whole sign-off: the partition and both tops from a clean checkout to GDS, the command at each level, then the
# own checks of both tops
# The partition goes first, since each top's power takes the partition's from its report. A level whose sign-off
# fails does not stop the others, and the run fails at its end. The tops' checks run one after the other.
SIGNOFF_LEVELS := blff_harmonic blff_top blff_top_256

.PHONY: signoff
# SIGNOFF_FLAGS=--release holds each level to the release bars as well
SIGNOFF_FLAGS ?=
signoff:
	$(MAKE) harmonic
	$(MAKE) top handoff
	$(MAKE) top-256 handoff-256
	@failed=; \
	for level in $(SIGNOFF_LEVELS); do \
	  echo "sign-off of $$level"; \
	  signoff run signoff/$$level.toml $(SIGNOFF_FLAGS) --out build/signoff/$$level || failed="$$failed $$level"; \
	done; \
	$(MAKE) -k checks || failed="$$failed checks"; \
	$(MAKE) -k checks-256 || failed="$$failed checks-256"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed at$$failed"; exit 1; fi; \
	echo "make signoff: every level and every own check passed"

# Level of the top that the own checks read
# The flow's variables follow TOP_LEVEL (TB, SRAM, TOP_DESIGN, TOP_SETTINGS). The derivative's checks stop here
# where they would read the base's layout or sources.
ifeq ($(TOP_LEVEL),blff_top)
LEVEL_TB := build/top
LEVEL_SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
else
LEVEL_TB := build/top_256
LEVEL_SRAM := sky130_sram_1kbyte_1rw1r_32x256_8
endif
ifneq ($(TB) $(SRAM) $(TOP_DESIGN),$(LEVEL_TB) $(LEVEL_SRAM) designs/$(TOP_LEVEL).json)
$(error level $(TOP_LEVEL) needs TB=$(LEVEL_TB), SRAM=$(LEVEL_SRAM) and TOP_DESIGN=designs/$(TOP_LEVEL).json, \
  the flow gives $(TB), $(SRAM) and $(TOP_DESIGN))
endif
LEVEL_CONFIG := signoff/$(TOP_LEVEL).toml
LEVEL_LIMITS := signoff/$(TOP_LEVEL).limits.toml
LEVEL_SIGNOFF := build/signoff/$(TOP_LEVEL)
LEVEL_INCDIRS := $(addprefix +incdir+,$(TOP_INC))
SRAM_WRAPPER := $(basename $(notdir $(filter rtl/blff_sram_%x32.sv,$(TOP_DESIGN_RTL))))

# Own checks of the derivative, each in the derivative's own folders
LEVEL_256_TARGETS := checks power-breakdown power-breakdown-bad power-breakdown-fast power-breakdown-fast-bad \
  ir-drop ir-drop-fast ir-drop-bad sram-read-times sram-read-times-bad check-flat-timing check-flat-kit \
  check-clock-tree check-pll-layout check-pll-layout-bad check-spares check-spares-placed check-spares-bad-regions check-capture-bounds \
  check-capture-sdc check-scan-top check-scan-capture check-registers check-sram-pins check-sram-pins-bad \
  check-reset-x check-reset-x-netlist spare-gate-trial handoff handoff-notes-bad check-lef-antenna
.PHONY: $(addsuffix -256,$(LEVEL_256_TARGETS))
$(addsuffix -256,$(LEVEL_256_TARGETS)):
	$(MAKE) --no-print-directory TOP_LEVEL=blff_top_256 $(patsubst %-256,%,$@)

# Notes of the derivative's hand-off
# Its views name the design blff_top, as the base's do.
HANDOFF_NOTES := $(HANDOFF_WORK)/$(TOP_LEVEL)_notes.rst
HANDOFF_NOTES_VIEWS := --gds $(TB)/final/$(TOP).gds --netlist $(TB)/final/$(TOP).v \
  --netlist $(HANDOFF_WORK)/netlist/$(TOP)_supply.v --lef $(TB)/views/$(TOP).lef \
  $(foreach corner,$(TOP_CORNERS),--liberty $(TB)/views/$(TOP)_$(corner).lib) \
  --spef $(HANDOFF_WORK)/spef/$(TOP)_max.spef --spef $(HANDOFF_WORK)/spef/$(TOP)_min.spef
handoff_notes = python3 scripts/handoff_notes.py --level $(TOP_LEVEL) --module $(TOP) --base-level blff_top \
  --sram $(SRAM) --description 'the derivative with 256-word schedules' $(1) --out $(2)

ifeq ($(TOP_LEVEL),blff_top_256)
HANDOFF_FILES += $(HANDOFF_NOTES):$(TOP)/$(TOP_LEVEL)_notes.rst
handoff: $(HANDOFF_NOTES)
endif

$(HANDOFF_NOTES): $(TB)/final/$(TOP).gds $(TB)/reports/final_timing.txt $(HANDOFF_WORK)/netlist/$(TOP)_supply.v \
  $(TOP_VIEWS) $(HANDOFF_WORK)/spef/$(TOP)_max.spef scripts/handoff_notes.py
	mkdir -p $(HANDOFF_WORK)/logs
	$(call handoff_notes,$(HANDOFF_NOTES_VIEWS),$@.tmp) > $(HANDOFF_WORK)/logs/notes.log 2>&1 \
	  || { cat $(HANDOFF_WORK)/logs/notes.log; exit 1; }
	mv $@.tmp $@
	tail -1 $(HANDOFF_WORK)/logs/notes.log

# A LEF of another name among the views: the notes must not be written
handoff-notes-bad: $(HANDOFF_NOTES)
	rm -rf $(HANDOFF_WORK)/notes_bad && mkdir -p $(HANDOFF_WORK)/notes_bad
	sed 's/^MACRO $(TOP)$$/MACRO $(TOP)_renamed/' $(TB)/views/$(TOP).lef > $(HANDOFF_WORK)/notes_bad/$(TOP).lef
	$(call handoff_notes,--lef $(HANDOFF_WORK)/notes_bad/$(TOP).lef $(HANDOFF_NOTES_VIEWS),$(HANDOFF_WORK)/notes_bad/notes.rst) \
	  > $(HANDOFF_WORK)/notes_bad/run.log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] && grep -q '^FAIL  .*lef names .*$(TOP)_renamed' $(HANDOFF_WORK)/notes_bad/run.log \
	    && [ ! -e $(HANDOFF_WORK)/notes_bad/notes.rst ]; then grep '^FAIL' $(HANDOFF_WORK)/notes_bad/run.log; \
	  else cat $(HANDOFF_WORK)/notes_bad/run.log; echo "hand-off notes: the renamed LEF passed (exit $$status)"; exit 1; fi
	@echo "hand-off notes on a renamed LEF: FAIL, as it must"

# Own checks
include tools/checks.mk

CHECKS := build/checks$(TOP_SUFFIX)
CHECK_LIBS := --lib $(LIB_SS) --lib $(TOP_SRAM_LIB) --lib views/pll/blff_pll_ss_100C_1v60.lib \
  --lib $(TOP_PARTITION_VIEWS)/blff_harmonic_ss_100C_1v60.lib
SRAM_MODEL := -v $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/$(SRAM).v
RESET_X_TB := tests/reset_x/blff_reset_x_tb.sv

# Stop a run on the level's RTL where the design description gave no files or no SRAM wrapper
define level_rtl_present
	@test -n '$(TOP_DESIGN_RTL)' || { echo "no RTL files read from $(TOP_DESIGN)"; exit 1; }
	@test -n '$(SRAM_WRAPPER)' || { echo "no SRAM wrapper rtl/blff_sram_*x32.sv among the files of $(TOP_DESIGN)"; exit 1; }
endef

# Scan levels: placed netlist, chain count, and what the chain trace and the run add
# The top's chains run through the partition netlist in SCAN_PARTITION.
SCAN_PARTITION ?= $(HB)/6_place.v
SCAN_NETLIST_harmonic := $(HB)/6_place.v
SCAN_CHAINS_harmonic := 4
SCAN_NETLIST_top := $(CHECKS)/netlists/$(TOP)_place.v
SCAN_CHAINS_top := 20
SCAN_TRACE_top := --partition $(SCAN_PARTITION)
SCAN_FILES_top := -DLEVEL_TOP $(SCAN_PARTITION) views/pll/blff_pll_model.sv $(SRAM_MODEL)

.PHONY: checks check-registers check-sram-pins check-reset-x check-reset-x-netlist check-utilization \
  check-flat-timing check-clock-tree check-pll-layout check-scan-capture check-capture-bounds check-capture-sdc
checks: check-registers check-sram-pins check-reset-x check-reset-x-netlist check-utilization check-spares \
  check-scan-harmonic check-scan-top check-flat-timing check-clock-tree check-flat-kit check-pll-layout \
  check-scan-capture check-drive-status check-capture-bounds check-capture-sdc sram-read-times check-lef-antenna \
  check-view-gate-area

# Every macro LEF that the top's flow and sign-off read states a gate area on
# each input pin, so that the antenna check measures the nets into them; the
# hand-off's LEF of the top is checked when the hand-off is written
LEF_ANTENNA_FILES = $(TOP_SRAM_LEF) views/pll/blff_pll.lef $(TOP_PARTITION_VIEWS)/blff_harmonic.lef
.PHONY: check-lef-antenna check-lef-antenna-bad
check-lef-antenna: $(LEF_ANTENNA_FILES)
	@status=0; for lef in $(LEF_ANTENNA_FILES); do python3 scripts/lef_antenna.py --check $$lef || status=1; done; \
	  if [ $$status -eq 0 ]; then echo "LEF gate areas of $(TOP_LEVEL)'s macros: PASS"; \
	  else echo "LEF gate areas of $(TOP_LEVEL)'s macros: FAIL"; exit 1; fi

# The partition's abstract states the gate area of the cells behind each
# input pin, diodes left out, as sign-off's cell LEF gives them
VIEW_GATE_AREA = $(CHECKS)/view_gate_area
VIEW_GATE_AREA_ARGS = --def $(HB)/$(HARMONIC_VIEW_STAGE).def --cell-lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
.PHONY: check-view-gate-area check-view-gate-area-bad
check-view-gate-area: $(HB)/views/$(HARMONIC).lef scripts/check_view_gate_area.py
	$(call run_check,python3 scripts/check_view_gate_area.py --lef $< $(VIEW_GATE_AREA_ARGS),$(VIEW_GATE_AREA)/check.log)

# The abstract written from the stage's database, as the partition's flow
# read the kit's cell LEF, must fail the check on the diodes of the inputs
check-view-gate-area-bad: $(HB)/$(HARMONIC_VIEW_STAGE).odb scripts/check_view_gate_area.py
	rm -rf $(VIEW_GATE_AREA)/bad && mkdir -p $(VIEW_GATE_AREA)/bad
	BAD_LEF=$(VIEW_GATE_AREA)/bad/$(HARMONIC).lef $(call pnr,tests/view_gate_area/odb_abstract.tcl,$(VIEW_GATE_AREA)/bad/abstract.log)
	@if python3 scripts/check_view_gate_area.py --lef $(VIEW_GATE_AREA)/bad/$(HARMONIC).lef $(VIEW_GATE_AREA_ARGS) \
	  > $(VIEW_GATE_AREA)/bad/check.log 2>&1; then \
	  cat $(VIEW_GATE_AREA)/bad/check.log; echo "gate areas of the abstract from the database: the check passed it"; exit 1; fi
	@tail -3 $(VIEW_GATE_AREA)/bad/check.log | sed 's/^/  bad input: /; s/$$/ (expected)/'
	@grep -q '^  wrong: sched_bp_data\[12\]: 0.6312 um2 stated, 0.1965 um2 of gates$$' $(VIEW_GATE_AREA)/bad/check.log
	@grep -q '^gate areas of the partition.s abstract: 128 of 128 input pins wrong: FAIL$$' $(VIEW_GATE_AREA)/bad/check.log
	@echo "gate area check on the abstract from the database fails, as it must: PASS"

# The kit's SRAM LEF, which states no gate area, must fail the check
check-lef-antenna-bad:
	@mkdir -p $(CHECKS)
	@if python3 scripts/lef_antenna.py --check $(SRAM_LEF) > $(CHECKS)/lef_antenna_bad.log 2>&1; then \
	  cat $(CHECKS)/lef_antenna_bad.log; echo "LEF gate areas of the kit's SRAM LEF: the check passed it"; exit 1; fi
	@sed 's/^/  bad input: /; s/$$/ (expected)/' $(CHECKS)/lef_antenna_bad.log | cut -c1-200
	@grep -q '^FAIL lef_antenna .*: [0-9]* of [0-9]* input pins have no ANTENNAGATEAREA' $(CHECKS)/lef_antenna_bad.log
	@echo "LEF gate area check on the kit's SRAM LEF fails, as it must: PASS"

# Power breakdown of both levels on the workload
# It reads the routed levels and the sign-off reports of this build as the
# flows and sign-off left them, stops where a file is missing, and runs whole
# each time, so build both levels first. Set POWER_HARMONIC_BUILD,
# POWER_TOP_BUILD and POWER_SIGNOFF_* to read others, or POWER_SIGNOFF_TOP
# empty while the top has no sign-off report.
include tools/power.mk

POWER ?= build/power$(TOP_SUFFIX)
POWER_HARMONIC_BUILD ?= $(HB)
POWER_TOP_BUILD ?= $(TB)
POWER_SIGNOFF_HARMONIC ?= build/signoff/blff_harmonic/report.json
POWER_SIGNOFF_TOP ?= $(LEVEL_SIGNOFF)/report.json
# Release 1.6's figures, against which the tables compare this build (runs/power_breakdown_1_5.json for release 1.5's)
POWER_BEFORE ?= runs/power_breakdown_1_6.json
# RTL clock gates that layouts older than the RTL lack (give 'u_sram_*' for release 1.5's layouts)
POWER_RTL_ONLY_GATES ?=
# Timing mode of the power reports and the testbench's clock settings, which must agree
POWER_MODE ?= func
POWER_PLUSARGS ?=
POWER_BEFORE_LABEL ?= release 1.6
POWER_NOTE ?= workload in $(POWER_MODE)$(if $(POWER_PLUSARGS), with $(POWER_PLUSARGS)) on the layouts of this build
# The PLL's RTL is a stub for synthesis, so its model takes its place. The probe binds to the level's SRAM wrapper.
POWER_RTL := $(filter-out rtl/blff_pll.sv,$(TOP_DESIGN_RTL))
POWER_PROBE := +define+BLFF_SRAM_WRAPPER=$(SRAM_WRAPPER) scripts/power_probe.sv
# The derivative's testbench cases stand in a folder of their own
POWER_CASES := $(if $(TOP_SUFFIX),+cases=tests/cases$(TOP_SUFFIX))
POWER_MODELS := $(SIM_CELL_MODELS) $(SRAM_MODEL) views/pll/blff_pll_model.sv
POWER_NETLISTS := $(POWER_HARMONIC_BUILD)/final/$(HARMONIC).v $(POWER_TOP_BUILD)/final/$(TOP).v
POWER_DEFS := $(POWER_HARMONIC_BUILD)/final/$(HARMONIC).def $(POWER_TOP_BUILD)/final/$(TOP).def
POWER_LIBS := $(LIB_TT) $(POWER_TOP_BUILD)/kit/$(SRAM)_TT_1p8V_25C.lib views/pll/blff_pll_tt_025C_1v80.lib \
  $(POWER_HARMONIC_BUILD)/views/$(HARMONIC)_tt_025C_1v80.lib
POWER_COPIES := 0 1 2 3
POWER_LEVEL_ENV = HARMONIC_BUILD=$(POWER_HARMONIC_BUILD) HARMONIC_SDC=$(HARMONIC_SDC) TOP_BUILD=$(POWER_TOP_BUILD) \
  TOP_SDC=$(TOP_SDC) TOP_PARTITION_VIEWS=$(POWER_HARMONIC_BUILD)/views POWER_SAIF=$(POWER)/gate/workload.saif \
  POWER_MODE=$(POWER_MODE)
POWER_INPUTS = $(POWER_NETLISTS) $(POWER_DEFS) $(POWER_LIBS) $(POWER_HARMONIC_BUILD)/views/$(HARMONIC).lef \
  $(HARMONIC_SDC) $(TOP_SDC) $(LEVEL_LIMITS) $(LEVEL_CONFIG) $(POWER_SIGNOFF_HARMONIC) $(POWER_SIGNOFF_TOP) $(POWER_BEFORE)

# Sign-off's power of releases 1.0.1 and 1.2, partition and top (runs/release_1_2.rst)
POWER_RISE := --rise-harmonic 6.49 7.14 --rise-top 84.36 88.93

POWER_ARGUMENTS = --top $(POWER)/top --harmonic $(foreach copy,$(POWER_COPIES),$(POWER)/harmonic$(copy)) \
  --netlist $(POWER_TOP_BUILD)/final/$(TOP).v --def-top $(POWER_TOP_BUILD)/final/$(TOP).def \
  --def-harmonic $(POWER_HARMONIC_BUILD)/final/$(HARMONIC).def $(addprefix --lib ,$(POWER_LIBS)) \
  --probe $(POWER)/rtl/sim.log --limits $(LEVEL_LIMITS) --sram $(SRAM) --top-level $(TOP_LEVEL) $(POWER_RISE) \
  --goals signoff/blff_harmonic.toml $(LEVEL_CONFIG) \
  --signoff-harmonic '$(POWER_SIGNOFF_HARMONIC)' --signoff-top '$(POWER_SIGNOFF_TOP)' --before '$(POWER_BEFORE)' \
  --before-label '$(POWER_BEFORE_LABEL)' --mode $(POWER_MODE) --plusargs '$(POWER_PLUSARGS)' \
  --saif $(POWER)/gate/workload.saif --note '$(POWER_NOTE)' \
  $(foreach pattern,$(POWER_RTL_ONLY_GATES),--rtl-only-gates '$(pattern)')

.PHONY: power-breakdown power-breakdown-bad
power-breakdown: $(POWER)/breakdown.rst

# List the inputs with their checksums, and stop at the first one missing
$(POWER)/inputs.txt: FORCE
	mkdir -p $(@D)
	rm -f $@
	@for file in $(POWER_INPUTS); do test -r $$file || { echo "power breakdown: missing input $$file"; exit 1; }; done
	sha256sum $(POWER_INPUTS) > $@
	@echo "power breakdown: $$(wc -l < $@) inputs listed in $@"

# Count the clock gates' open cycles and the SRAM accesses on the RTL
$(POWER)/rtl/sim.log: $(POWER)/inputs.txt
	$(level_rtl_present)
	mkdir -p $(@D)
	rm -f $@
	$(call power_rtl_run,$(LEVEL_INCDIRS) $(POWER_RTL) $(POWER_MODELS) tb/blff_tb.sv $(POWER_PROBE),$@,$(POWER_PLUSARGS) $(POWER_CASES))

# Record the activity of every cell pin on the routed netlists of both levels
$(POWER)/gate/workload.saif: $(POWER)/inputs.txt
	$(call power_gate_run,$(POWER_MODELS) $(POWER_NETLISTS) tb/blff_tb.sv $(POWER_PROBE),$(POWER)/gate,$(POWER_PLUSARGS) $(POWER_CASES))

# Report the power of each partition copy and of the top's own cells
# Each folder is emptied first, so that no report of an earlier run is read.
$(POWER)/harmonic%/registers_clock_still.txt: $(POWER)/gate/workload.saif
	rm -rf $(@D) && mkdir -p $(@D)
	$(POWER_LEVEL_ENV) POWER_LEVEL=$(HARMONIC) POWER_DEF=$(POWER_HARMONIC_BUILD)/final/$(HARMONIC).def \
	  POWER_SCOPE=blff_tb/dut/u_harm$* POWER_OUT=$(@D) $(call pnr,scripts/power_level.tcl,$(@D).log)
	@grep '^activity origins\|^clock gates on a tie net' $(@D).log

$(POWER)/top/registers_clock_still.txt: $(POWER)/gate/workload.saif
	rm -rf $(@D) && mkdir -p $(@D)
	$(POWER_LEVEL_ENV) POWER_LEVEL=$(TOP) POWER_DEF=$(POWER_TOP_BUILD)/final/$(TOP).def \
	  POWER_SCOPE=blff_tb/dut POWER_OUT=$(@D) $(call pnr,scripts/power_level.tcl,$(@D).log)
	@grep '^activity origins\|^clock gates on a tie net' $(@D).log

# Break the reports down by group and unit, and compare with release 1.5 and sign-off
$(POWER)/breakdown.rst: $(POWER)/rtl/sim.log $(POWER)/top/registers_clock_still.txt \
  $(foreach copy,$(POWER_COPIES),$(POWER)/harmonic$(copy)/registers_clock_still.txt)
	rm -f $(POWER)/breakdown.rst $(POWER)/breakdown.json $(POWER)/top_units.tsv
	set -o pipefail; python3 scripts/power_breakdown.py $(POWER_ARGUMENTS) --out $(POWER) | tee $(POWER)/breakdown.log

# Leave the registers out of the breakdown: the sum check must stop it
power-breakdown-bad:
	if python3 scripts/power_breakdown.py $(POWER_ARGUMENTS) --out $(POWER)/bad --leave-out register \
	  > $(POWER)/bad.log 2>&1; then cat $(POWER)/bad.log; echo "power breakdown: a group left out passed"; exit 1; fi
	grep -A1 'power breakdown: .* sum to' $(POWER)/bad.log
	@echo "power breakdown bad input: PASS"

# Power breakdown at the 100 MHz grade
# The workload case never writes PLL_CTRL, so the testbench reaches a 10 ns
# clk_core only through +period_of=core, which runs the reference at 30 ns
# with the reset divider of 3. reg_clk stays at 40 ns, the grade's 4:1 ratio.
# The 75 MHz breakdown of the same layouts is made first, and every table of
# this one compares with it. Sign-off judges power at 75 MHz alone, so no
# sign-off report is read here.
POWER_FAST ?= build/power_fast$(TOP_SUFFIX)
POWER_FAST_PLUSARGS := +period_of=core +period_ns=10.0

.PHONY: power-breakdown-fast
power-breakdown-fast: $(POWER)/breakdown.rst
	$(MAKE) --no-print-directory power-breakdown POWER=$(POWER_FAST) POWER_MODE=func_fast \
	  POWER_PLUSARGS='$(POWER_FAST_PLUSARGS)' POWER_BEFORE=$(POWER)/breakdown.json POWER_BEFORE_LABEL='75 MHz' \
	  POWER_SIGNOFF_HARMONIC= POWER_SIGNOFF_TOP= POWER_RISE=
	@grep -h '^check workload clock' $(POWER)/breakdown.log $(POWER_FAST)/breakdown.log

# Take the 100 MHz run as if it were of func: the clock check must stop it
.PHONY: power-breakdown-fast-bad
power-breakdown-fast-bad: POWER = $(POWER_FAST)
power-breakdown-fast-bad: POWER_MODE = func
power-breakdown-fast-bad: POWER_SIGNOFF_HARMONIC =
power-breakdown-fast-bad: POWER_SIGNOFF_TOP =
power-breakdown-fast-bad: POWER_BEFORE =
power-breakdown-fast-bad:
	if python3 scripts/power_breakdown.py $(POWER_ARGUMENTS) --out $(POWER)/bad > $(POWER)/bad.log 2>&1; then \
	  cat $(POWER)/bad.log; echo "power breakdown: a 10 ns run passed as func"; exit 1; fi
	grep 'clk_core ran at 10.000 ns, where func times it at 13.333 ns' $(POWER)/bad.log
	@echo "power breakdown of a 10 ns run taken as func: FAIL, as it must"

# The clip counter and flags take the drive word's clip without lying on the drive path
SIDE_REGISTERS := '^u_summer\.clip_(count|high|low)$$'

check-registers: $(HB)/synth/$(HARMONIC).v $(TB)/synth/$(TOP).v $(TOP_SRAM_LIB)
	python3 scripts/check_register_count.py --partition $(HB)/synth/$(HARMONIC).v --top $(TB)/synth/$(TOP).v \
	  $(CHECK_LIBS) --side-register $(SIDE_REGISTERS)

check-sram-pins: $(TB)/synth/$(TOP).v $(TOP_SRAM_LIB)
	python3 scripts/check_sram_pins.py --top $(TB)/synth/$(TOP).v $(CHECK_LIBS)

# Bad inputs: copies of the synthesized top with one SRAM clock pin ungated, a gate opened by the
# other port's enable, and a gate's test enable tied low. Each must fail for its own reason.
SRAM_PINS_BAD := $(CHECKS)/sram_pins_bad

# sram_pins_must_fail NAME REASON
define sram_pins_must_fail
	python3 scripts/check_sram_pins.py --top $(SRAM_PINS_BAD)/$(1).v $(CHECK_LIBS) > $(SRAM_PINS_BAD)/$(1).log 2>&1; \
	  status=$$?; grep -E '^  fail: |: (PASS|FAIL)' $(SRAM_PINS_BAD)/$(1).log | sed 's/^/  bad input: /; s/$$/ (expected)/'; \
	  if [ $$status -ne 0 ] && grep -q -E '$(2)' $(SRAM_PINS_BAD)/$(1).log; then echo "$(1): failed as expected"; \
	  else echo "$(1): the check did not fail on '$(2)' (exit $$status)"; exit 1; fi
endef

.PHONY: check-sram-pins-bad
check-sram-pins-bad: $(TB)/synth/$(TOP).v $(TOP_SRAM_LIB)
	rm -rf $(SRAM_PINS_BAD) && mkdir -p $(SRAM_PINS_BAD)
	python3 tests/sram_pins/make_bad_netlists.py --netlist $(TB)/synth/$(TOP).v --out $(SRAM_PINS_BAD)
	$(call sram_pins_must_fail,ungated,^  fail: u_sram_gain2.u_macro/clk1: not on a clock gate)
	$(call sram_pins_must_fail,other_enable,^  fail: u_sram_gain2.u_macro/clk0: enable of .* from u_seq.bp_read_en)
	$(call sram_pins_must_fail,test_low,^  fail: u_sram_freq.u_macro/clk1: test enable of .* is not scan_en)
	@echo "SRAM pin check on bad inputs: PASS"

check-reset-x:
	$(level_rtl_present)
	mkdir -p $(CHECKS)/reset_x_rtl
	$(call simulate,blff_reset_x_tb,$(LEVEL_INCDIRS) -f tests/reset_x/blff_reset_x_tb.f $(SRAM_MODEL),$(CHECKS)/reset_x_rtl/sim.log)

RESET_X_PARTITION ?= $(HB)/6_place.v

check-reset-x-netlist: $(TB)/synth/$(TOP).v $(RESET_X_PARTITION)
	mkdir -p $(CHECKS)/reset_x_netlist
	$(call simulate,blff_reset_x_tb,$(SIM_CELL_MODELS) $(SIM_NETLIST_FLAGS) $^ views/pll/blff_pll_model.sv \
	  $(SRAM_MODEL) $(RESET_X_TB),$(CHECKS)/reset_x_netlist/sim.log)

check-utilization: $(TB)/1_floorplan.def
	mkdir -p $(CHECKS)
	CHECK_DEF=$< openroad -exit -no_init -no_splash scripts/check_top_utilization.tcl > $(CHECKS)/utilization.log 2>&1; \
	  status=$$?; grep -v '^\[\|LEFPARS\|NOWIREEXTENSION\|^$$' $(CHECKS)/utilization.log; exit $$status

# Utilization of the derivative at its floorplan
.PHONY: check-utilization-256 check-utilization-256-bad
check-utilization-256:
	$(MAKE) TOP_LEVEL=blff_top_256 check-utilization

# Derivative utilization on floorplan copies just outside and just inside 45.0% to 46.0%
# Each copy lies within one tap's area (0.00006 points) below its figure, so
# the copies 0.001 points outside the band show that the check does not round.
TOP_UTILIZATION_BAD := $(CHECKS)/bad/utilization_256
TOP_UTILIZATION_CASES := 46.001:FAIL 44.999:FAIL 45.999:PASS 45.001:PASS
check-utilization-256-bad:
	$(MAKE) TOP_LEVEL=blff_top_256 build/top_256/1_floorplan.def
	mkdir -p $(TOP_UTILIZATION_BAD)
	@for case in $(TOP_UTILIZATION_CASES); do \
	  utilization=$${case%:*}; verdict=$${case#*:}; copy=$(TOP_UTILIZATION_BAD)/floorplan_$$utilization.def; \
	  TOP_BUILD=build/top_256 TOP_SETTINGS=$(TOP_FLOW)/settings_256.tcl UTILIZATION=$$utilization COPY_DEF=$$copy \
	    openroad -exit -no_init -no_splash tests/utilization/make_top_floorplan_copy.tcl > $$copy.log 2>&1 \
	    || { tail -5 $$copy.log; exit 1; }; \
	  TOP_BUILD=build/top_256 TOP_SETTINGS=$(TOP_FLOW)/settings_256.tcl CHECK_DEF=$$copy \
	    openroad -exit -no_init -no_splash scripts/check_top_utilization.tcl > $(TOP_UTILIZATION_BAD)/check_$$utilization.log 2>&1; \
	  line=$$(grep -E '^top utilization of blff_top_256 ' $(TOP_UTILIZATION_BAD)/check_$$utilization.log); \
	  echo "copy at $$utilization%: $${line:-no utilization line}" | sed 's/: \(PASS\|FAIL\)$$/, verdict \1/'; \
	  case "$$line" in *": $$verdict") ;; \
	    *) echo "derivative utilization on floorplan copies: FAIL, the copy at $$utilization% must give $$verdict"; exit 1;; esac; \
	done
	@echo "derivative utilization on floorplan copies: PASS"

$(TB)/1_floorplan.def: $(TB)/1_floorplan.odb
	@test -f $@

# Partition utilization in the layout check, on floorplan copies just outside and just inside 47.0% to 50.0%
# Each copy lies within one tap's area (0.0005 points) below its figure, so the copies outside
# the band show that the check does not round.
UTILIZATION_BAD := $(CHECKS)/bad/utilization
UTILIZATION_CASES := 50.01:FAIL 46.99:FAIL 49.99:pass 47.01:pass
.PHONY: harmonic-check-bad
harmonic-check-bad: $(HB)/6_place.def $(HB)/1_floorplan.odb
	mkdir -p $(UTILIZATION_BAD)
	@for case in $(UTILIZATION_CASES); do \
	  utilization=$${case%:*}; verdict=$${case#*:}; copy=$(UTILIZATION_BAD)/floorplan_$$utilization.def; \
	  UTILIZATION=$$utilization COPY_DEF=$$copy openroad -exit -no_init -no_splash \
	    tests/utilization/make_floorplan_copy.tcl > $$copy.log 2>&1 || { tail -5 $$copy.log; exit 1; }; \
	  CHECK_FLOORPLAN_DEF=$$copy openroad -exit -no_init -no_splash scripts/check_partition_layout.tcl \
	    > $(UTILIZATION_BAD)/check_$$utilization.log 2>&1; \
	  line=$$(grep -E '^(pass|FAIL) floorplan utilization' $(UTILIZATION_BAD)/check_$$utilization.log); \
	  echo "copy at $$utilization%: $${line:-no utilization line}"; \
	  case "$$line" in "$$verdict "*) ;; \
	    *) echo "partition utilization on floorplan copies: FAIL, the copy at $$utilization% must give $$verdict"; exit 1;; esac; \
	done
	@echo "partition utilization on floorplan copies: PASS"

# A level's placed netlist is a prerequisite where the flow has a rule for it
check-scan-harmonic: $(HB)/6_place.v
check-scan-top: $(CHECKS)/netlists/$(TOP)_place.v

# Stitched netlist of the placed top
$(CHECKS)/netlists/$(TOP)_place.v: $(TB)/3_place.def scripts/write_top_netlist.tcl
	mkdir -p $(@D)
	NETLIST_DEF=$< NETLIST_OUT=$@ openroad -exit -no_init -no_splash scripts/write_top_netlist.tcl \
	  > $(@D)/$(TOP)_place.log 2>&1 || { tail -20 $(@D)/$(TOP)_place.log; exit 1; }
	tail -1 $(@D)/$(TOP)_place.log

check-scan-%:
	@test -n "$(SCAN_CHAINS_$*)" || { echo "scan check: no level $*"; exit 1; }
	@test -f "$(SCAN_NETLIST_$*)" || { echo "scan check of $*: no placed netlist $(SCAN_NETLIST_$*)"; exit 1; }
	mkdir -p $(CHECKS)/scan_$*
	python3 scripts/scan_chains.py --netlist $(SCAN_NETLIST_$*) --chains $(SCAN_CHAINS_$*) $(SCAN_TRACE_$*) \
	  $(CHECK_LIBS) --out $(CHECKS)/scan_$*/chains.hex
	$(call simulate,blff_scan_tb,$(SIM_CELL_MODELS) $(SIM_NETLIST_FLAGS) $(SCAN_NETLIST_$*) $(SCAN_FILES_$*) \
	  tests/scan/blff_scan_tb.sv +chains=$(CHECKS)/scan_$*/chains.hex,$(CHECKS)/scan_$*/sim.log)

# Routed checks of both levels
# They read the routed levels as the flows left them and fail where a file is
# missing, so build both levels first. Each session is stopped after 15 minutes.
FLAT := $(CHECKS)/flat
CHECK_TIME_LIMIT := 900
FLAT_LEVEL_ENV := FLAT_TOP_NETLIST=$(TB)/final/$(TOP).v FLAT_TOP_SPEF=$(TB)/final/$(TOP).spef \
  FLAT_PARTITION_NETLIST=$(HB)/final/$(HARMONIC).v FLAT_PARTITION_SPEF=$(HB)/final/$(HARMONIC).spef \
  FLAT_SRAM_LIB=$(TOP_SRAM_LIB)

# run_check COMMAND LOG: passed only on exit 0 and the script's PASS line
define run_check
	mkdir -p $(dir $(2))
	timeout $(CHECK_TIME_LIMIT) env $(1) > $(2) 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|OK|OVER) |^FIGURE |^  no parasitics|: (PASS|FAIL)$$' $(2); \
	  if [ $$status -ne 0 ] && ! grep -q ': FAIL$$' $(2); then grep -v -i 'warning' $(2) | tail -5; fi; \
	  [ $$status -eq 0 ] && grep -q ': PASS$$' $(2) || { echo "failed with exit $$status, log $(2)"; exit 1; }
endef

# Parasitics by the kit's rules
# With FLAT_RC=kit the flat checks read each level extracted afresh with the
# kit's maximum RC rules at ss_100C_1v60 and its minimum RC rules at
# ff_n40C_1v95, as sign-off does, instead of the SPEF that each flow writes.
FLAT_RC ?= level
FLAT_SPEF := $(FLAT)/spef
ifeq ($(FLAT_RC),kit)
FLAT_ENV := FLAT_TOP_SPEF_ss_100C_1v60=$(FLAT_SPEF)/$(TOP)_max.spef FLAT_TOP_SPEF_ff_n40C_1v95=$(FLAT_SPEF)/$(TOP)_min.spef \
  FLAT_PARTITION_SPEF_ss_100C_1v60=$(FLAT_SPEF)/$(HARMONIC)_max.spef \
  FLAT_PARTITION_SPEF_ff_n40C_1v95=$(FLAT_SPEF)/$(HARMONIC)_min.spef
FLAT_PREREQUISITES := flat-spef
endif

.PHONY: flat-spef
flat-spef:
	mkdir -p $(FLAT_SPEF)
	for level in $(TOP) $(HARMONIC); do \
	  EXTRACT_LEVEL=$$level EXTRACT_OUT=$(FLAT_SPEF) timeout $(CHECK_TIME_LIMIT) $(EXTRACT) scripts/extract_level.tcl \
	    > $(FLAT_SPEF)/$$level.log 2>&1 || { tail -5 $(FLAT_SPEF)/$$level.log; exit 1; }; \
	  grep '^extracted' $(FLAT_SPEF)/$$level.log; \
	done

check-flat-timing: check-flat-timing-func check-flat-timing-func_fast check-flat-timing-scan_shift check-flat-timing-scan_capture

check-flat-timing-%: $(FLAT_PREREQUISITES)
	$(call run_check,MODE=$* FLAT_REPORTS=$(FLAT) $(FLAT_LEVEL_ENV) $(FLAT_ENV) $(PNR) $(PNR_FLAGS) scripts/flat_timing.tcl,$(FLAT)/timing_$*.log)

check-clock-tree: $(FLAT_PREREQUISITES)
	$(call run_check,FLAT_REPORTS=$(FLAT) $(FLAT_LEVEL_ENV) $(FLAT_ENV) $(PNR) $(PNR_FLAGS) scripts/flat_clock_tree.tcl,$(FLAT)/clock_tree.log)

# The flat timing and clock checks once more on both levels extracted with the kit's rules, in a folder of their own
.PHONY: check-flat-kit
check-flat-kit:
	$(MAKE) --no-print-directory -k FLAT_RC=kit FLAT=$(CHECKS)/flat_kit check-flat-timing check-clock-tree

check-pll-layout:
	$(call run_check,CHECK_DEF=$(TB)/final/$(TOP).def openroad -exit -no_init -no_splash scripts/check_pll_layout.tcl,$(CHECKS)/pll_layout.log)

# Release 1.9's routed top, whose PLL halo leaves the die at the west and north edges: the PLL check must fail
# on the halo alone
# The target builds no layout. Route the top of commit 6bf12a7 in a checkout of its own and give its
# build/top/final/blff_top.def as PLL_BAD_DEF (check-pll-layout-bad-256 takes that of the derivative).
PLL_BAD_DEF ?=
PLL_BAD_HASH := $(if $(filter blff_top_256,$(TOP_LEVEL)),f6ad6978dc6c,7040f685cac6)
PLL_BAD_LOG := $(CHECKS)/pll_layout_bad.log
.PHONY: check-pll-layout-bad
check-pll-layout-bad:
	@test -n '$(PLL_BAD_DEF)' || { echo "PLL layout check on release 1.9's layout: FAIL, no PLL_BAD_DEF given (routed DEF $(PLL_BAD_HASH))"; exit 1; }
	@hash=$$(sha256sum '$(PLL_BAD_DEF)' | cut -c1-12); test "$$hash" = $(PLL_BAD_HASH) \
	  || { echo "PLL layout check on release 1.9's layout: FAIL, $(PLL_BAD_DEF) reads $${hash:-nothing}, not $(PLL_BAD_HASH)"; exit 1; }
	mkdir -p $(CHECKS)
	CHECK_DEF='$(PLL_BAD_DEF)' timeout $(CHECK_TIME_LIMIT) openroad -exit -no_init -no_splash scripts/check_pll_layout.tcl \
	  > $(PLL_BAD_LOG) 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL) |^PLL layout check' $(PLL_BAD_LOG) | sed 's/^/  bad input: /; s/$$/ (expected)/'; \
	  failures=$$(grep -E '^FAIL ' $(PLL_BAD_LOG) | sed 's/: .*//' | tr -s ' '); \
	  if [ $$status -eq 1 ] && [ "$$failures" = "FAIL halo inside the die" ] && grep -q '^PLL layout check: FAIL$$' $(PLL_BAD_LOG); then \
	    echo "PLL layout check on release 1.9's layout fails on the halo alone: PASS"; \
	  else grep -v -i warning $(PLL_BAD_LOG) | tail -5; \
	    echo "PLL layout check on release 1.9's layout: FAIL, exit $$status and failures '$$failures', where only the halo must fail"; exit 1; fi

# SRAM read paths, flat across both levels at ss_100C_1v60, in both grades
# Each read port's worst slack from its read data, the SRAM's read delay on
# that path and the latest read at which it still holds. Both levels are
# extracted afresh with the kit's maximum RC rules, as sign-off times them.
SRAM_READ := $(CHECKS)/sram_read
SRAM_READ_MODES := func_fast func
SRAM_READ_ENV := $(FLAT_LEVEL_ENV) FLAT_TOP_SPEF_ss_100C_1v60=$(FLAT_SPEF)/$(TOP)_max.spef \
  FLAT_PARTITION_SPEF_ss_100C_1v60=$(FLAT_SPEF)/$(HARMONIC)_max.spef

.PHONY: sram-read-times sram-read-times-bad
sram_read_run = $(call run_check,MODE=$(1) FLAT_REPORTS=$(SRAM_READ) $(SRAM_READ_ENV) $(PNR) $(PNR_FLAGS) \
  scripts/sram_read_times.tcl,$(SRAM_READ)/$(1).log)

sram-read-times: flat-spef
	rm -rf $(SRAM_READ) && mkdir -p $(SRAM_READ)
	$(call sram_read_run,func_fast)
	$(call sram_read_run,func)
	python3 scripts/sram_read_table.py $(foreach mode,$(SRAM_READ_MODES),--tsv $(SRAM_READ)/sram_read_$(mode).tsv) \
	  --out $(SRAM_READ)/sram_read_times.rst

# Cut u_sram_gain2's port-1 read data in a copy of the top's netlist: its read path must be missed
SRAM_READ_BAD := $(CHECKS)/sram_read_bad
sram-read-times-bad:
	rm -rf $(SRAM_READ_BAD) && mkdir -p $(SRAM_READ_BAD)
	python3 tests/sram_read/cut_read_data.py --netlist $(TB)/final/$(TOP).v --instance 'u_sram_gain2.u_macro' \
	  --pin dout1 --out $(SRAM_READ_BAD)/$(TOP).v
	if MODE=func_fast FLAT_REPORTS=$(SRAM_READ_BAD) $(FLAT_LEVEL_ENV) FLAT_TOP_NETLIST=$(SRAM_READ_BAD)/$(TOP).v \
	  timeout $(CHECK_TIME_LIMIT) $(PNR) $(PNR_FLAGS) scripts/sram_read_times.tcl > $(SRAM_READ_BAD)/run.log 2>&1; then \
	  echo "SRAM read times: a cut read port passed"; exit 1; fi
	grep 'SRAM read: no timed path from u_sram_gain2.u_macro/dout1' $(SRAM_READ_BAD)/run.log
	@echo "SRAM read times on a cut read port: FAIL, as it must"

# Static IR drop of both levels at a power breakdown's instance powers
# ir-drop takes the 75 MHz breakdown in POWER and ir-drop-fast the 100 MHz one
# in POWER_FAST, so run the breakdown first. Each net is fed at its block pins.
IR_DROP := $(CHECKS)/ir_drop
IR_LEVEL_ENV = HARMONIC_BUILD=$(HB) HARMONIC_SDC=$(HARMONIC_SDC) TOP_BUILD=$(TB) TOP_SDC=$(TOP_SDC) \
  TOP_PARTITION_VIEWS=$(HB)/views IR_LIMITS=$(LEVEL_LIMITS)

# ir_drop POWER_FOLDER OUT
define ir_drop
	rm -rf $(2) && mkdir -p $(2)
	$(call run_check,$(IR_LEVEL_ENV) IR_LEVEL=$(TOP) IR_DEF=$(TB)/final/$(TOP).def IR_POWER=$(1) IR_OUT=$(2)/$(TOP) \
	  openroad -exit -no_init -no_splash -threads 4 scripts/ir_drop.tcl,$(2)/$(TOP).log)
	$(call run_check,$(IR_LEVEL_ENV) IR_LEVEL=$(HARMONIC) IR_DEF=$(HB)/final/$(HARMONIC).def IR_POWER=$(1) \
	  IR_OUT=$(2)/$(HARMONIC) openroad -exit -no_init -no_splash -threads 4 scripts/ir_drop.tcl,$(2)/$(HARMONIC).log)
	@grep -h '^IR drop .*: worst' $(2)/$(TOP).log $(2)/$(HARMONIC).log
endef

.PHONY: ir-drop ir-drop-fast ir-drop-bad
ir-drop:
	$(call ir_drop,$(POWER),$(IR_DROP)/func)

ir-drop-fast:
	$(call ir_drop,$(POWER_FAST),$(IR_DROP)/func_fast)

# Leave one cell out of a copy of the 100 MHz top report: the run must stop on it
ir-drop-bad:
	rm -rf $(IR_DROP)/bad && mkdir -p $(IR_DROP)/bad/power/top
	cp -r $(POWER_FAST)/harmonic0 $(POWER_FAST)/harmonic1 $(POWER_FAST)/harmonic2 $(POWER_FAST)/harmonic3 \
	  $(POWER_FAST)/breakdown.json $(IR_DROP)/bad/power/
	grep -v ' u_summer\.' $(POWER_FAST)/top/instances.txt > $(IR_DROP)/bad/power/top/instances.txt
	if $(IR_LEVEL_ENV) IR_LEVEL=$(TOP) IR_DEF=$(TB)/final/$(TOP).def IR_POWER=$(IR_DROP)/bad/power IR_OUT=$(IR_DROP)/bad/out \
	  openroad -exit -no_init -no_splash -threads 4 scripts/ir_drop.tcl > $(IR_DROP)/bad/run.log 2>&1; then \
	  echo "IR drop: a report without the summer's cells passed"; exit 1; fi
	grep 'IR drop: u_summer\..* is not in' $(IR_DROP)/bad/run.log
	@echo "IR drop on a report with cells left out: FAIL, as it must"

# Hold of CLIP_COUNT at its maximum, 2^24 clipped words, which the top's runs are far too short to reach
DRIVE_STATUS_FILES := rtl/blff_pkg.sv rtl/blff_reset_sync.sv rtl/blff_drive_summer.sv \
  tests/drive_status/blff_drive_status_tb.sv

.PHONY: check-drive-status
check-drive-status:
	mkdir -p $(CHECKS)/drive_status
	$(call simulate,blff_drive_status_tb,$(DRIVE_STATUS_FILES),$(CHECKS)/drive_status/sim.log)

# Words 256 to 511 of every table window of the derivative
# They must read 0, leave word k - 256 unchanged and be acknowledged in two clk_reg cycles, as an unmapped
# address is, without a refusal. The bad input runs the same testbench on the base's 512-word sources, where
# those words are mapped, and must fail on both a read of word 256 and the access time.
WINDOW_256 = $(CHECKS)/window_256
WINDOW_256_TB := blff_window_256_tb
WINDOW_256_FILES := tests/window_256/blff_window_256_tb.f

.PHONY: check-window-256 check-window-256-bad
check-window-256:
	mkdir -p $(WINDOW_256)
	$(call simulate_list,$(WINDOW_256_TB),$(WINDOW_256_FILES),$(WINDOW_256)/sim.log)

check-window-256-bad:
	mkdir -p $(WINDOW_256)
	sed -e 's|^+incdir+rtl/schedule_256$$|+incdir+rtl/schedule_512|' \
	  -e 's|sky130_sram_1kbyte_1rw1r_32x256_8\.v$$|sky130_sram_2kbyte_1rw1r_32x512_8.v|' \
	  $(WINDOW_256_FILES) > $(WINDOW_256)/base.f
	grep -qx '+incdir+rtl/schedule_512' $(WINDOW_256)/base.f
	grep -q 'sky130_sram_2kbyte_1rw1r_32x512_8\.v$$' $(WINDOW_256)/base.f
	$(call simulate_bad,$(WINDOW_256_TB),$(WINDOW_256)/base.f,$(WINDOW_256)/base.log,\
	  ERROR: frequency word 256 read: read 0x[0-9a-f]*. the value written there)
	@grep 'ERROR: frequency word 256 write: acknowledged in \([3-9]\|[1-9][0-9]\) clk_reg' $(WINDOW_256)/base.log \
	  || { echo "window-256 on the base: no longer acknowledge of word 256"; exit 1; }
	@echo "window-256 on the base's 512-word sources: FAIL, as it must"

# SEQ_STATUS around a trigger in a running ramp, with START_HELD set before it
# Reads at every core-side edge t from n_T - 6 to n_T + 24, found at the ports, must show bits 18:16 as
# 0b101 up to n_T + 1, 0b010 over the 16 reads of the load frame and 0b001 from n_T + 18. The bad input
# is release 1.9's sequencer, whose load frame shows in 15 reads and whose bit 16 rises one read early.
SEQ_STATUS_CHECK = $(CHECKS)/seq_status
SEQ_STATUS_TB := blff_seq_status_tb
SEQ_STATUS_FILES := tests/seq_status/blff_seq_status_tb.f

.PHONY: check-seq-status check-seq-status-bad
check-seq-status:
	mkdir -p $(SEQ_STATUS_CHECK)
	$(call simulate_list,$(SEQ_STATUS_TB),$(SEQ_STATUS_FILES),$(SEQ_STATUS_CHECK)/sim.log)
	@grep '^load frame\|^ramp running' $(SEQ_STATUS_CHECK)/sim.log

# patch writes to standard output, since it refuses a path through the build link
check-seq-status-bad:
	mkdir -p $(SEQ_STATUS_CHECK)
	patch -s -o - rtl/blff_sequencer.sv tests/seq_status/release_1_9_status.patch \
	  > $(SEQ_STATUS_CHECK)/blff_sequencer.sv
	sed 's|^-y rtl$$|$(SEQ_STATUS_CHECK)/blff_sequencer.sv\n-y rtl|' $(SEQ_STATUS_FILES) \
	  > $(SEQ_STATUS_CHECK)/release_1_9.f
	grep -qx '$(SEQ_STATUS_CHECK)/blff_sequencer.sv' $(SEQ_STATUS_CHECK)/release_1_9.f
	$(call simulate_bad,$(SEQ_STATUS_TB),$(SEQ_STATUS_CHECK)/release_1_9.f,$(SEQ_STATUS_CHECK)/release_1_9.log,\
	  ERROR: load frame read at 15 values of t)
	@grep 'ERROR: bit 16 read again from t = n_T+17,' $(SEQ_STATUS_CHECK)/release_1_9.log \
	  || { echo "seq-status on release 1.9's sequencer: bit 16 no longer one read early"; exit 1; }
	@echo "seq-status on release 1.9's sequencer: FAIL, as it must"

# Core reset during a CTRL read, a table read and a table write, swept across each access
# Every access must end with reg_ack, refused or, with the reset in the last clk_reg cycle before
# reg_ack, performed. The bad input takes the refusal out of the register port's crossing state,
# so that an access the reset meets there hangs until the testbench's time-out.
CORE_RESET_CHECK = $(CHECKS)/core_reset
CORE_RESET_TB := blff_core_reset_tb
CORE_RESET_FILES := tests/core_reset/blff_core_reset_tb.f

.PHONY: check-core-reset check-core-reset-bad
check-core-reset:
	mkdir -p $(CORE_RESET_CHECK)
	$(call simulate_list,$(CORE_RESET_TB),$(CORE_RESET_FILES),$(CORE_RESET_CHECK)/sim.log)
	@grep '^[a-zA-Z ]*: \(latest\|refused reg_ack\)\|^STATUS bit 1 read 1\|^lock loss.*restarted' $(CORE_RESET_CHECK)/sim.log

check-core-reset-bad:
	mkdir -p $(CORE_RESET_CHECK)
	patch -s -o - rtl/blff_reg_port.sv tests/core_reset/no_cross_refusal.patch \
	  > $(CORE_RESET_CHECK)/blff_reg_port.sv
	sed 's|^-y rtl$$|$(CORE_RESET_CHECK)/blff_reg_port.sv\n-y rtl|' $(CORE_RESET_FILES) \
	  > $(CORE_RESET_CHECK)/no_cross_refusal.f
	grep -qx '$(CORE_RESET_CHECK)/blff_reg_port.sv' $(CORE_RESET_CHECK)/no_cross_refusal.f
	$(call simulate_bad,$(CORE_RESET_TB),$(CORE_RESET_CHECK)/no_cross_refusal.f,\
	  $(CORE_RESET_CHECK)/no_cross_refusal.log,no reg_ack within 64 clk_reg cycles.* the port hangs)
	@echo "core-reset without the refusal in the crossing state: FAIL, as it must"

# Partition units against release 1.7 in the simulator
# Release 1.7's sources are taken from its commit and their modules renamed with the prefix r17_, so
# that both stand in one simulation. The sine generator bench takes every value of the harmonic
# phase's 20 upper bits, the pair bench drives the frame MAC and rotator directly and the partition
# bench the whole partition at its pins; each compares every output every cycle.
COMPARE := $(CHECKS)/compare
COMPARE_SEEDS ?= 1 2 3
COMPARE_CYCLES ?= 300000
COMPARE_OLD = $(addprefix $(COMPARE)/release_1_7/,$(notdir $(HARMONIC_RTL)))
COMPARE_PAIR_RTL := blff_pkg.sv blff_clock_gate.sv blff_frame_mac.sv blff_rotator.sv
COMPARE_SINCOS_RTL := blff_pkg.sv blff_sine_table.sv blff_sincos.sv

# One gate taken out: the cross term is no longer cleared on a restart
COMPARE_BAD_PATCH ?= tests/unit_compare/cross_clear_dropped.patch
# One inverter put in: the residual's lowest bit
COMPARE_BAD_SINCOS_PATCH ?= tests/unit_compare/residual_bit_inverted.patch

$(COMPARE)/release_1_7/sources.txt: FORCE
	$(call commit_sources,$(RELEASE_1_7),$(COMPARE)/release_1_7/src)
	@for file in $(HARMONIC_RTL); do \
	  sed -E 's/\<blff_/r17_blff_/g' $(COMPARE)/release_1_7/src/$$file > $(COMPARE)/release_1_7/$$(basename $$file) || exit 1; \
	done
	@echo "$(COMPARE_OLD)" > $@
	@echo "release 1.7's partition sources renamed in $(COMPARE)/release_1_7"

# compare_sincos HEAD_FOLDER LOG: the sine generator bench on the sources in HEAD_FOLDER
compare_sincos = $(SIM) sim --top blff_sincos_compare_tb $(addprefix $(1)/,$(COMPARE_SINCOS_RTL)) \
  $(addprefix $(COMPARE)/release_1_7/,$(COMPARE_SINCOS_RTL)) tests/unit_compare/blff_sincos_compare_tb.sv > $(2) 2>&1

# compare_runs HEAD_FOLDER LOG_FOLDER: the sine generator bench, then the other two at every seed
define compare_runs
	@mkdir -p $(2)
	@echo "sine generator bench"
	@$(call compare_sincos,$(1),$(2)/sincos.log) && grep -q ', PASS$$' $(2)/sincos.log \
	  || { grep -v warning $(2)/sincos.log | tail -15; exit 1; }
	@grep -v warning $(2)/sincos.log | tail -2
	@for seed in $(COMPARE_SEEDS); do \
	  echo "pair bench, seed $$seed"; \
	  $(SIM) sim --top blff_pair_compare_tb $(SIM_CELL_MODELS) $(addprefix $(1)/,$(COMPARE_PAIR_RTL)) \
	    $(addprefix $(COMPARE)/release_1_7/,$(COMPARE_PAIR_RTL)) tests/unit_compare/blff_pair_compare_tb.sv \
	    +seed=$$seed +cycles=$(COMPARE_CYCLES) > $(2)/pair_$$seed.log 2>&1 \
	    && grep -q ', PASS$$' $(2)/pair_$$seed.log || { grep -v warning $(2)/pair_$$seed.log | tail -15; exit 1; }; \
	  grep -v warning $(2)/pair_$$seed.log | tail -2; \
	  echo "partition bench, seed $$seed"; \
	  $(SIM) sim --top blff_partition_compare_tb $(SIM_CELL_MODELS) $(addprefix $(1)/,$(notdir $(HARMONIC_RTL))) \
	    $(COMPARE_OLD) tests/unit_compare/blff_partition_compare_tb.sv \
	    +seed=$$seed +cycles=$(COMPARE_CYCLES) > $(2)/partition_$$seed.log 2>&1 \
	    && grep -q ', PASS$$' $(2)/partition_$$seed.log || { grep -v warning $(2)/partition_$$seed.log | tail -15; exit 1; }; \
	  grep -v warning $(2)/partition_$$seed.log | tail -2; \
	done
endef

.PHONY: compare-release-1-7 compare-release-1-7-bad
compare-release-1-7: $(COMPARE)/release_1_7/sources.txt
	$(call compare_runs,rtl,$(COMPARE)/head)
	@echo "head's partition units equal to release 1.7's at every output, seeds $(COMPARE_SEEDS): PASS"

compare-release-1-7-bad: $(COMPARE)/release_1_7/sources.txt
	@rm -rf $(COMPARE)/bad && mkdir -p $(COMPARE)/bad && cp -r rtl $(COMPARE)/bad/
	(cd $(COMPARE)/bad && patch -p1 --forward --batch --no-backup-if-mismatch < $(CURDIR)/$(COMPARE_BAD_PATCH)) \
	  > $(COMPARE)/bad/patch.log 2>&1 || { cat $(COMPARE)/bad/patch.log; exit 1; }
	@if grep -i -E 'offset|fuzz' $(COMPARE)/bad/patch.log; then echo "$(COMPARE_BAD_PATCH) does not apply cleanly"; exit 1; fi
	@mkdir -p $(COMPARE)/bad/logs
	@$(SIM) sim --top blff_pair_compare_tb $(SIM_CELL_MODELS) $(addprefix $(COMPARE)/bad/rtl/,$(COMPARE_PAIR_RTL)) \
	  $(addprefix $(COMPARE)/release_1_7/,$(COMPARE_PAIR_RTL)) tests/unit_compare/blff_pair_compare_tb.sv \
	  +seed=1 +cycles=$(COMPARE_CYCLES) > $(COMPARE)/bad/logs/pair.log 2>&1; status=$$?; \
	  grep -v warning $(COMPARE)/bad/logs/pair.log | grep -E 'ERROR|FAIL' | head -3; \
	  if [ $$status -ne 0 ] && grep -q 'differ from release 1.7 .*, FAIL$$' $(COMPARE)/bad/logs/pair.log; then \
	    echo "pair bench on $(COMPARE_BAD_PATCH): FAIL, as it must"; \
	  else echo "pair bench passed $(COMPARE_BAD_PATCH) or failed otherwise"; exit 1; fi
	@$(SIM) sim --top blff_partition_compare_tb $(SIM_CELL_MODELS) $(addprefix $(COMPARE)/bad/rtl/,$(notdir $(HARMONIC_RTL))) \
	  $(COMPARE_OLD) tests/unit_compare/blff_partition_compare_tb.sv \
	  +seed=1 +cycles=$(COMPARE_CYCLES) > $(COMPARE)/bad/logs/partition.log 2>&1; status=$$?; \
	  grep -v warning $(COMPARE)/bad/logs/partition.log | grep -E 'ERROR|FAIL' | head -3; \
	  if [ $$status -ne 0 ] && grep -q 'differs from release 1.7 .*, FAIL$$' $(COMPARE)/bad/logs/partition.log; then \
	    echo "partition bench on $(COMPARE_BAD_PATCH): FAIL, as it must"; \
	  else echo "partition bench passed $(COMPARE_BAD_PATCH) or failed otherwise"; exit 1; fi
	@rm -rf $(COMPARE)/bad_sincos && mkdir -p $(COMPARE)/bad_sincos && cp -r rtl $(COMPARE)/bad_sincos/
	(cd $(COMPARE)/bad_sincos && patch -p1 --forward --batch --no-backup-if-mismatch < $(CURDIR)/$(COMPARE_BAD_SINCOS_PATCH)) \
	  > $(COMPARE)/bad_sincos/patch.log 2>&1 || { cat $(COMPARE)/bad_sincos/patch.log; exit 1; }
	@if grep -i -E 'offset|fuzz' $(COMPARE)/bad_sincos/patch.log; then echo "$(COMPARE_BAD_SINCOS_PATCH) does not apply cleanly"; exit 1; fi
	@$(call compare_sincos,$(COMPARE)/bad_sincos/rtl,$(COMPARE)/bad_sincos/sincos.log); status=$$?; \
	  grep -v warning $(COMPARE)/bad_sincos/sincos.log | grep -E 'ERROR|FAIL' | head -3; \
	  if [ $$status -ne 0 ] && grep -q 'differs from release 1.7 .*, FAIL$$' $(COMPARE)/bad_sincos/sincos.log; then \
	    echo "sine generator bench on $(COMPARE_BAD_SINCOS_PATCH): FAIL, as it must"; \
	  else echo "sine generator bench passed $(COMPARE_BAD_SINCOS_PATCH) or failed otherwise"; exit 1; fi

# Scan flops take SCD whatever D is while scan_en is high, which the shift mode's hold exception rests on
check-scan-capture:
	mkdir -p $(CHECKS)/scan_capture
	python3 scripts/prove_scan_capture.py $(CHECK_LIBS) --lib $(LIB_TT) --lib $(LIB_FF) \
	  --netlist $(TB)/final/$(TOP).v --out $(CHECKS)/scan_capture

# The capture cycle's hold repair keeps func's bounds, and its stage fails where one is missed
# Both runs put a 6 ns hold target on the crossing of finding RL-1 (u_regs.hold_wdata[18], or
# [19] in the derivative, to u_regs.bp_last[3], 10 ns bound in func) in copies of the stage beside the shift-repaired
# top. With func's bounds loaded the stage must pass; with them taken out of the repair it
# must fail on a missed func bound.
CAPTURE_BOUNDS := $(CHECKS)/capture_bounds
CAPTURE_DEMO_MIN_DELAY := 6.0
# The derivative's path from bit 18 reaches bp_last[3] only through the clamp's zero test, on
# which its repair added too little to miss a bound, so it takes the field's own bit 19.
CAPTURE_DEMO_FROM := u_regs.hold_wdata[$(if $(filter blff_top_256,$(TOP_LEVEL)),19,18)]$$_*/CLK
CAPTURE_DEMO_TO := u_regs.bp_last[3]$$_*/D

# capture_bounds_run NAME BOUNDS
define capture_bounds_run
	rm -rf $(CAPTURE_BOUNDS)/$(1) && mkdir -p $(CAPTURE_BOUNDS)/$(1)
	ln -s $(abspath $(TB)/5_shift.odb) $(CAPTURE_BOUNDS)/$(1)/5_shift.odb
	ln -s $(abspath $(TB)/kit) $(CAPTURE_BOUNDS)/$(1)/kit
	TOP_BUILD=$(CAPTURE_BOUNDS)/$(1) BLFF_FLOW=1 MODE=$(FLOW_MODE) CAPTURE_FUNC_BOUNDS=$(2) CAPTURE_DEMO_MIN_DELAY=$(CAPTURE_DEMO_MIN_DELAY) \
	  CAPTURE_DEMO_FROM='$(CAPTURE_DEMO_FROM)' CAPTURE_DEMO_TO='$(CAPTURE_DEMO_TO)' \
	  $(PNR) $(PNR_FLAGS) $(TOP_FLOW)/capture_hold.tcl > $(CAPTURE_BOUNDS)/$(1).log 2>&1; echo $$? > $(CAPTURE_BOUNDS)/$(1).status
	@grep -E '^(before|after|demonstration|crossing paths|hold cells added|func)' $(CAPTURE_BOUNDS)/$(1).log | sed 's/^/  $(1): /'
endef

.PHONY: check-capture-bounds
check-capture-bounds: $(TB)/5_shift.odb
	$(call capture_bounds_run,bounds,1)
	$(call capture_bounds_run,no_bounds,0)
	@test "$$(cat $(CAPTURE_BOUNDS)/bounds.status)" = 0 || { tail -20 $(CAPTURE_BOUNDS)/bounds.log; \
	  echo "capture repair with func's bounds: the stage stopped"; exit 1; }
	@grep -q '^saved 5_capture$$' $(CAPTURE_BOUNDS)/bounds.log || { echo "capture repair with func's bounds: no stage saved"; exit 1; }
	@test "$$(cat $(CAPTURE_BOUNDS)/no_bounds.status)" != 0 && grep -q 'the capture repair missed [0-9]* func bounds' $(CAPTURE_BOUNDS)/no_bounds.log \
	  || { tail -20 $(CAPTURE_BOUNDS)/no_bounds.log; echo "capture repair without func's bounds: the stage did not stop on a func bound"; exit 1; }
	@echo "capture repair without func's bounds: stopped on a missed func bound, as expected"
	@echo "capture repair and func bounds: PASS"

# The capture cycle's constraints of both levels as the timer writes them
# Case analysis, the test clock, no exception between registers and the ports'
# budgets, which sign-off does not judge as such: with scan_en left at 1 in the
# partition's capture constraints, every sign-off check still passed. The bad
# inputs are both constraint files with scan_en at 1 in capture, written by the
# timer in a folder of their own; each must fail on that line.
CAPTURE_SDC := $(CHECKS)/capture_sdc
CAPTURE_SDC_ARGS_top := --clock-port test_clk --case test_mode=1 --case scan_en=0 --case core_rst_n=1 --case reg_rst_n=1 \
  --untimed reg_clk --untimed pll_ref_clk --untimed clk_out_west --untimed clk_out_east --max-delay-from u_pll/locked
CAPTURE_SDC_ARGS_harmonic := --clock-port clk --case test_mode=1 --case scan_en=0 --case rst_n=1
CAPTURE_SDC_VIEW_top := $(TB)/views/$(TOP)_scan_capture.sdc
CAPTURE_SDC_VIEW_harmonic := $(TOP_PARTITION_BUILD)/views/$(HARMONIC)_scan_capture.sdc
CAPTURE_SDC_DEF_top := $(TB)/final/$(TOP).def
CAPTURE_SDC_DEF_harmonic := $(PARTITION_FINAL).def

# capture_sdc_check LEVEL LABEL VIEW
capture_sdc_check = python3 scripts/check_capture_sdc.py --sdc $(3) --def $(CAPTURE_SDC_DEF_$(1)) --label $(2) $(CAPTURE_SDC_ARGS_$(1))

.PHONY: check-capture-sdc
check-capture-sdc: $(CAPTURE_SDC_VIEW_top) $(CAPTURE_SDC_VIEW_harmonic)
	$(call run_check,$(call capture_sdc_check,top,top,$(CAPTURE_SDC_VIEW_top)),$(CAPTURE_SDC)/top.log)
	$(call run_check,$(call capture_sdc_check,harmonic,harmonic,$(CAPTURE_SDC_VIEW_harmonic)),$(CAPTURE_SDC)/harmonic.log)
	rm -rf $(CAPTURE_SDC)/bad_top $(CAPTURE_SDC)/bad_harmonic
	mkdir -p $(CAPTURE_SDC)/bad_top $(CAPTURE_SDC)/bad_harmonic
	python3 tests/capture_sdc/make_bad_sdc.py --sdc $(TOP_SDC) --out $(CAPTURE_SDC)/bad_top/$(TOP).sdc
	python3 tests/capture_sdc/make_bad_sdc.py --sdc $(HARMONIC_SDC) --out $(CAPTURE_SDC)/bad_harmonic/$(HARMONIC).sdc
	ln -s $(abspath $(TB)/7_fill.odb) $(CAPTURE_SDC)/bad_top/7_fill.odb
	ln -s $(abspath $(TB)/kit) $(CAPTURE_SDC)/bad_top/kit
	ln -s $(abspath $(TOP_PARTITION_BUILD)/10_fill.odb) $(CAPTURE_SDC)/bad_harmonic/10_fill.odb
	TOP_BUILD=$(CAPTURE_SDC)/bad_top TOP_SDC=$(CAPTURE_SDC)/bad_top/$(TOP).sdc MODE=scan_capture \
	  $(call pnr,$(TOP_FLOW)/sdc_view.tcl,$(CAPTURE_SDC)/bad_top/sdc_view.log)
	HARMONIC_BUILD=$(CAPTURE_SDC)/bad_harmonic HARMONIC_SDC=$(CAPTURE_SDC)/bad_harmonic/$(HARMONIC).sdc MODE=scan_capture \
	  $(call pnr,$(HARMONIC_FLOW)/sdc_view.tcl,$(CAPTURE_SDC)/bad_harmonic/sdc_view.log)
	$(call capture_sdc_must_fail,top,$(CAPTURE_SDC)/bad_top/views/$(TOP)_scan_capture.sdc)
	$(call capture_sdc_must_fail,harmonic,$(CAPTURE_SDC)/bad_harmonic/views/$(HARMONIC)_scan_capture.sdc)
	@# a set_logic_one on a functional clock gate's GATE must fail as well
	(cat $(CAPTURE_SDC_VIEW_top); echo 'set_logic_one [get_pins {u_seq.u_work_gate.u_cell/GATE}]') > $(CAPTURE_SDC)/bad_logic_one.sdc
	$(call capture_sdc_check,top,bad_logic_one,$(CAPTURE_SDC)/bad_logic_one.sdc) > $(CAPTURE_SDC)/bad_logic_one.log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] && grep -q "set_logic_one on other than a spare gate's GATE: get_pins u_seq.u_work_gate.u_cell/GATE" $(CAPTURE_SDC)/bad_logic_one.log; \
	  then echo "bad_logic_one: failed as expected"; \
	  else cat $(CAPTURE_SDC)/bad_logic_one.log; echo "bad_logic_one: the check did not fail on the functional gate (exit $$status)"; exit 1; fi
	@echo "capture constraints on bad inputs: PASS"

# capture_sdc_must_fail LEVEL VIEW: scan_en at 1 must fail the check, on that line
define capture_sdc_must_fail
	$(call capture_sdc_check,$(1),bad_$(1),$(2)) > $(CAPTURE_SDC)/bad_$(1).log 2>&1; status=$$?; \
	  grep -E '^FAIL |: (PASS|FAIL)$$' $(CAPTURE_SDC)/bad_$(1).log | sed 's/^/  bad input: /; s/$$/ (expected)/'; \
	  if [ $$status -ne 0 ] && grep -q 'case analysis: scan_en is 1, capture needs 0' $(CAPTURE_SDC)/bad_$(1).log; \
	  then echo "bad_$(1): failed as expected"; \
	  else echo "bad_$(1): the check did not fail on scan_en (exit $$status)"; exit 1; fi
endef

# Spare cell groups of both levels
# check-spares reads the routed levels and, like the other routed checks, builds
# nothing. check-spares-placed reads the placed levels and builds them first.
SPARES := $(CHECKS)/spares
SPARES_CELL_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
SPARES_LEFS_harmonic := --cell-lef $(SPARES_CELL_LEF)
SPARES_LEFS_top := --cell-lef $(SPARES_CELL_LEF) --lef $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$(SRAM).lef \
  --lef views/pll/blff_pll.lef --lef $(TOP_PARTITION_VIEWS)/blff_harmonic.lef
SPARES_TARGETS_harmonic := --max-distance 150 --min-groups 12
SPARES_TARGETS_top := --max-distance 250 --min-groups 24
SPARES_PLACED_harmonic ?= $(HB)/6_place.def
SPARES_PLACED_top ?= $(TB)/3_place.def
SPARES_ROUTED_harmonic ?= $(HB)/final/$(HARMONIC).def
SPARES_ROUTED_top ?= $(TB)/final/$(TOP).def
SPARES_REGIONS_harmonic ?= $(HB)/reports/spare_regions.txt
SPARES_REGIONS_top ?= $(TB)/reports/spare_regions.txt

# spares_check LEVEL STAGE DEF
spares_check = $(call run_check,python3 scripts/check_spares.py --def $(3) $(SPARES_LEFS_$(1)) $(SPARES_TARGETS_$(1)) \
  --regions $(SPARES_REGIONS_$(1)) --label $(1)_$(2),$(SPARES)/$(1)_$(2).log)

.PHONY: check-spares check-spares-placed check-spares-bad
check-spares: check-spares-routed-harmonic check-spares-routed-top
check-spares-placed: check-spares-placed-harmonic check-spares-placed-top
check-spares-placed-harmonic: $(SPARES_PLACED_harmonic)
check-spares-placed-top: $(SPARES_PLACED_top)

check-spares-routed-%:
	@test -n "$(SPARES_TARGETS_$*)" || { echo "spare cell check: no level $*"; exit 1; }
	$(call spares_check,$*,routed,$(SPARES_ROUTED_$*))

check-spares-placed-%:
	@test -n "$(SPARES_TARGETS_$*)" || { echo "spare cell check: no level $*"; exit 1; }
	$(call spares_check,$*,placed,$(SPARES_PLACED_$*))

# Bad inputs, made from the placed partition, or from the DEF in SPARES_BAD_DEF of the level in
# SPARES_BAD_LEVEL: one group removed, one spare input on no net, a spare flop clocked ahead of
# its gate, and a used spare flop below a gate left on the tie-low. Each must fail for its own
# reason, and the unedited DEF and the used flop below its opened gate must pass. The region
# inputs below run first.
SPARES_BAD_LEVEL ?= harmonic
SPARES_BAD_DEF ?= $(SPARES_PLACED_$(SPARES_BAD_LEVEL))
SPARES_BAD := $(SPARES)/bad_$(SPARES_BAD_LEVEL)

# spares_must_fail NAME REASON [OPTIONS] [REGION TABLE]
define spares_must_fail
	python3 scripts/check_spares.py --def $(SPARES_BAD)/$(1).def $(SPARES_LEFS_$(SPARES_BAD_LEVEL)) \
	  $(SPARES_TARGETS_$(SPARES_BAD_LEVEL)) --regions $(or $(4),$(SPARES_REGIONS_$(SPARES_BAD_LEVEL))) $(3) \
	  > $(SPARES_BAD)/$(1).log 2>&1; status=$$?; \
	  grep -E '^FAIL |: (PASS|FAIL)$$' $(SPARES_BAD)/$(1).log | sed 's/^/  bad input: /; s/$$/ (expected)/'; \
	  if [ $$status -ne 0 ] && grep -q -E '$(2)' $(SPARES_BAD)/$(1).log; then echo "$(1): failed as expected"; \
	  else echo "$(1): the check did not fail on '$(2)' (exit $$status)"; exit 1; fi
endef

check-spares-bad: check-spares-bad-regions $(SPARES_BAD_DEF)
	$(call spares_check,$(SPARES_BAD_LEVEL),unedited,$(SPARES_BAD_DEF))
	mkdir -p $(SPARES_BAD)
	python3 tests/spares/make_bad_inputs.py --def $(SPARES_BAD_DEF) $(SPARES_LEFS_$(SPARES_BAD_LEVEL)) --out $(SPARES_BAD)
	$(call spares_must_fail,group_removed,^FAIL  distance: )
	$(call spares_must_fail,input_floating,^FAIL  tied inputs: .* has no net$$)
	$(call spares_must_fail,flop_clock_free,^FAIL  flop clocks: .* not the GCLK of a spare clock gate$$)
	$(call spares_must_fail,used_flop_gate_low,^FAIL  spare gates: .*GATE is on the tie.s LO with 1 used spare flops,--used-mapping $(SPARES_BAD)/used_flop_gate_low.txt)
	$(call spares_check,$(SPARES_BAD_LEVEL),used_flop_gate_high,$(SPARES_BAD)/used_flop_gate_high.def --used-mapping $(SPARES_BAD)/used_flop_gate_high.txt)
	@echo "spare cell check on bad inputs: PASS"

# Bad inputs for the regions, made from the placed top, the level with more than one region and domain:
# a spare flop moved below the gate of a neighbouring region of its domain, the clk_reg spare gate
# moved onto the free clock of clk_core, and the region table of another layout, each tie cell one
# site away. Each must fail for its own reason.
SPARES_REGIONS_BAD_DEF ?= $(SPARES_PLACED_top)
SPARES_REGIONS_BAD := $(SPARES)/bad_regions_top

.PHONY: check-spares-bad-regions spares-must-fail-regions
check-spares-bad-regions: $(SPARES_REGIONS_BAD_DEF)
	$(call spares_check,top,regions_unedited,$(SPARES_REGIONS_BAD_DEF))
	mkdir -p $(SPARES_REGIONS_BAD)
	python3 tests/spares/make_bad_region_inputs.py --def $(SPARES_REGIONS_BAD_DEF) --regions $(SPARES_REGIONS_top) \
	  $(SPARES_LEFS_top) --out $(SPARES_REGIONS_BAD)
	$(MAKE) --no-print-directory spares-must-fail-regions SPARES_BAD=$(SPARES_REGIONS_BAD) SPARES_BAD_LEVEL=top
	@echo "spare region check on bad inputs: PASS"

spares-must-fail-regions:
	$(call spares_must_fail,flop_neighbour_gate,^FAIL  regions: spare_g[0-9]+_sdfrtp_1_[0-9]+ of .* hangs below .* not below spare_gate_)
	$(call spares_must_fail,gate_other_domain,^FAIL  clock domains: spare_gate_\S+/CLK is on the free clock of domain core .* of groups of domain reg)
	$(call spares_must_fail,regions_stale,^FAIL  region table: [0-9]+ of [0-9]+ tie cells stand elsewhere,,$(SPARES_BAD)/regions_stale.txt)

# Trial metal-only change on a copy of a routed top
# One region's spare gate moves from its tie-low to the tie-high and one of its
# spare flops samples the nearest register; the touched nets are routed
# incrementally, the start and the changed top are timed in every mode at the
# slow and fast corners, and the spare check must pass on the change and fail
# with the gate put back on the tie-low. For the released top, set
# TRIAL_START_DB to its filled database and TOP_PARTITION_VIEWS to its
# partition's views.
TRIAL ?= build/spare_gate_trial$(TOP_SUFFIX)
TRIAL_START_DB ?= $(TB)/7_fill.odb
TRIAL_GATE ?= spare_gate_east_south_core
TRIAL_ENV = TRIAL_START_DB=$(TRIAL_START_DB) TRIAL_GATE=$(TRIAL_GATE) TRIAL_DIR=$(TRIAL)

.PHONY: spare-gate-trial
spare-gate-trial:
	@test -s $(TRIAL_START_DB) || { echo "spare gate trial: missing $(TRIAL_START_DB)"; exit 1; }
	mkdir -p $(TRIAL)
	$(TRIAL_ENV) $(call pnr,flow/spare_trial/route.tcl,$(TRIAL)/route.log)
	cat $(TRIAL)/route.txt
	$(TRIAL_ENV) TRIAL_TIMING_DB=$(TRIAL_START_DB) TRIAL_LABEL=start $(call pnr,flow/spare_trial/timing.tcl,$(TRIAL)/timing_start.log)
	$(TRIAL_ENV) TRIAL_TIMING_DB=$(TRIAL)/trial.odb TRIAL_LABEL=trial $(call pnr,flow/spare_trial/timing.tcl,$(TRIAL)/timing_trial.log)
	cat $(TRIAL)/timing_start.txt $(TRIAL)/timing_trial.txt
	$(call spares_check,top,trial,$(TRIAL)/trial.def --used-mapping $(TRIAL)/mapping.txt)
	python3 tests/spares/make_gate_left_low.py --def $(TRIAL)/trial.def --mapping $(TRIAL)/mapping.txt \
	  $(SPARES_LEFS_top) --out $(TRIAL)
	$(MAKE) --no-print-directory spares-must-fail-trial SPARES_BAD=$(TRIAL) SPARES_BAD_LEVEL=top
	@echo "spare gate trial: PASS"

.PHONY: spares-must-fail-trial
spares-must-fail-trial:
	$(call spares_must_fail,gate_left_low,^FAIL  spare gates: .*GATE is on the tie.s LO with 1 used spare flops,--used-mapping $(SPARES_BAD)/gate_left_low.txt)

# Area breakdown of the partition
include flow/area.mk
