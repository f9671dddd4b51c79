# Area breakdown of the partition

# Units by the names of their registers, first match first
# The sine and cosine tables end in the generator's table registers, so the logic that reaches
# those first is the tables'.
AREA := build/area
AREA_UNITS := --unit 'sine tables=^u_sincos\.table_(sine|cosine)\[' --unit 'u_sincos=^u_sincos\.' \
  --unit 'u_demod=^u_demod\.' --unit 'u_cic_i=^u_cic_i\.' --unit 'u_cic_q=^u_cic_q\.' \
  --unit 'u_frame_mac=^u_frame_mac\.' --unit 'u_rotator=^u_rotator\.' --unit 'u_remod=^u_remod\.'
AREA_KIT := --lib $(LIB_SS) --lef $(TECH_LEF) --lef $(CELL_LEF)
AREA_SCRIPT := scripts/area_breakdown.py

$(HB)/1_floorplan.def: $(HB)/1_floorplan.odb
	@test -f $@

# area_synthesis BUILD LABEL TITLE SHORT: the synthesized netlist, held to the synthesis report
area_synthesis = python3 $(AREA_SCRIPT) level --netlist $(1)/synth/$(HARMONIC).v --results $(1)/synth/results.txt \
  --floorplan $(1)/1_floorplan.def $(AREA_KIT) $(AREA_UNITS) --label $(2) --title '$(3)' --short '$(4)' --out $(AREA)

# area_routed BUILD LABEL TITLE SHORT: the routed netlist with every placed cell of the DEF, held to the router's area
area_routed = python3 $(AREA_SCRIPT) level --netlist $(1)/final/$(HARMONIC).v --def $(1)/final/$(HARMONIC).def \
  --design-area $(1)/logs/final_timing.log $(AREA_KIT) $(AREA_UNITS) --label $(2) --title '$(3)' --short '$(4)' --out $(AREA)

.PHONY: area-breakdown area-breakdown-synthesis area-breakdown-bad area-release-1-6 area-tables
area-breakdown-synthesis: $(HB)/synth/$(HARMONIC).v $(HB)/1_floorplan.def
	$(call area_synthesis,$(HB),head_synthesis,Release 1.8 RTL synthesized at 10 ns,1.8 at 10 ns)

area-breakdown: area-breakdown-synthesis $(HB)/reports/final_timing.txt
	$(call area_routed,$(HB),head_routed,Release 1.8 RTL routed at 10 ns,1.8 at 10 ns)

# Bad inputs from the synthesized netlist: one cell dropped, a line that can't be read, and a
# Liberty without the area of a cell that the netlist uses. Each must fail for its own reason.
AREA_BAD := $(AREA)/bad

# area_must_fail NAME REASON NETLIST LIBERTY
define area_must_fail
	python3 $(AREA_SCRIPT) level --netlist $(3) --results $(HB)/synth/results.txt --lib $(4) --lef $(TECH_LEF) \
	  --lef $(CELL_LEF) $(AREA_UNITS) --label $(1) --title 'bad input $(1)' --out $(AREA_BAD) > $(AREA_BAD)/$(1).log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 0 ] && grep -q -E '$(2)' $(AREA_BAD)/$(1).log; then echo "$(1): failed as expected"; \
	  else tail -5 $(AREA_BAD)/$(1).log; echo "$(1): the breakdown did not fail on '$(2)' (exit $$status)"; exit 1; fi
endef

area-breakdown-bad: $(HB)/synth/$(HARMONIC).v
	rm -rf $(AREA_BAD) && mkdir -p $(AREA_BAD)
	python3 tests/area/make_bad_inputs.py --netlist $< --lib $(LIB_SS) --out $(AREA_BAD)
	$(call area_must_fail,dropped_cell,the table sums to .* the synthesis report .* gives,$(AREA_BAD)/dropped_cell.v,$(LIB_SS))
	$(call area_must_fail,unparsed_line,unparsed statement,$(AREA_BAD)/unparsed_line.v,$(LIB_SS))
	$(call area_must_fail,no_area,which has no area in the Liberty,$<,$(AREA_BAD)/no_area.lib)
	@echo "area breakdown on bad inputs: PASS"

# Release 1.6's RTL through the head's synthesis script, constraints and partition flow
# Each build has a folder of its own: func at 13.333 ns, func_fast at 10 ns. The sub-make
# runs one build at a time, since two makes in one tree race on the shared stamps.
AREA_1_6_SOURCES := $(AREA)/release_1_6/src
AREA_1_6_MODES := func func_fast
area_1_6_build = $(AREA)/release_1_6_$(1)
area_1_6_rtl = python3 -c 'import json; print(*["$(AREA_1_6_SOURCES)/" + name for name in json.load(open("$(AREA_1_6_SOURCES)/designs/blff_harmonic.json"))["files"]])'

$(AREA_1_6_SOURCES)/designs/blff_harmonic.json:
	$(call commit_sources,$(RELEASE_1_6),$(AREA_1_6_SOURCES))

area-release-1-6: $(AREA_1_6_SOURCES)/designs/blff_harmonic.json
	@for mode in $(AREA_1_6_MODES); do \
	  echo "release 1.6's partition in $$mode: $(AREA)/release_1_6_$$mode"; \
	  $(MAKE) --no-print-directory HB=$(AREA)/release_1_6_$$mode FLOW_MODE=$$mode HARMONIC_RTL="$$($(area_1_6_rtl))" \
	    $(AREA)/release_1_6_$$mode/1_floorplan.def $(AREA)/release_1_6_$$mode/reports/final_timing.txt || exit 1; \
	  cat $(AREA)/release_1_6_$$mode/reports/final_timing.txt; \
	done
	$(call area_synthesis,$(call area_1_6_build,func),release_1_6_synthesis_13ns,Release 1.6 RTL synthesized at 13.333 ns,1.6 at 13.333 ns)
	$(call area_routed,$(call area_1_6_build,func),release_1_6_routed_13ns,Release 1.6 RTL routed at 13.333 ns,1.6 at 13.333 ns)
	$(call area_synthesis,$(call area_1_6_build,func_fast),release_1_6_synthesis_10ns,Release 1.6 RTL synthesized at 10 ns,1.6 at 10 ns)
	$(call area_routed,$(call area_1_6_build,func_fast),release_1_6_routed_10ns,Release 1.6 RTL routed at 10 ns,1.6 at 10 ns)

# Tables of the run record, from the six breakdowns
AREA_SYNTHESIS_RESULTS := release_1_6_synthesis_13ns release_1_6_synthesis_10ns head_synthesis
AREA_ROUTED_RESULTS := release_1_6_routed_13ns release_1_6_routed_10ns head_routed

area-tables: area-breakdown area-release-1-6
	python3 $(AREA_SCRIPT) compare --source 'the builds of run area_breakdown' \
	  --group 'Tables at synthesis' $(foreach name,$(AREA_SYNTHESIS_RESULTS),$(AREA)/$(name).json) \
	  --group 'Tables of the routed layouts' $(foreach name,$(AREA_ROUTED_RESULTS),$(AREA)/$(name).json) --out runs/area_breakdown_tables.rst
