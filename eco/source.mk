# Trigger edge change (release 1.4): patched sources and function

# Folders of the patched copy
# The names differ from those of eco/checks.mk, which a caller may point at the
# released top, so that no rule here can ever write into build/top.
TE_SOURCE_DIR := build/trigger_edge/src
TE_SOURCE_SYNTH := build/trigger_edge/synth
TE_SOURCE_PATCH := eco/trigger_edge.patch
TE_SOURCE_STAMP := $(TE_SOURCE_DIR)/patched.txt
TE_SOURCE_RELEASED := $(sort $(shell find rtl tb model tests -type f -not -path '*/__pycache__/*'))
TE_SOURCE_RTL := $(patsubst rtl/%,$(TE_SOURCE_DIR)/rtl/%,$(TOP_RTL))

# Copy the released sources, apply the patch and write the cases with the patched generator
# Case files come from the generator alone, so a patch that carries one is refused.
$(TE_SOURCE_STAMP): $(call hash,$(TE_SOURCE_PATCH) eco/source.mk $(TE_SOURCE_RELEASED))
	@if grep '^+++ b/tests/cases/' $(TE_SOURCE_PATCH) | grep -v '/make_cases\.py$$'; then \
	  echo "$(TE_SOURCE_PATCH) carries generated case files"; exit 1; fi
	rm -rf $(TE_SOURCE_DIR) && mkdir -p $(TE_SOURCE_DIR)
	cp -r rtl tb model tests $(TE_SOURCE_DIR)/
	find $(TE_SOURCE_DIR)/tests/cases -mindepth 1 -maxdepth 1 -type d -exec rm -rf {} +
	cd $(TE_SOURCE_DIR) && patch -p1 --forward --batch --no-backup-if-mismatch < $(CURDIR)/$(TE_SOURCE_PATCH) \
	  > patch.log 2>&1 || { cat patch.log; exit 1; }
	@if find $(TE_SOURCE_DIR) -name '*.rej' -o -name '*.orig' | grep .; then \
	  echo "$(TE_SOURCE_PATCH) does not apply cleanly"; exit 1; fi
	@if grep -i -E 'offset|fuzz' $(TE_SOURCE_DIR)/patch.log; then \
	  echo "$(TE_SOURCE_PATCH) does not apply cleanly"; exit 1; fi
	cd $(TE_SOURCE_DIR) && python3 tests/cases/make_cases.py \
	  --width $$(sed -n 's/.*localparam int TRIG_WIDTH = \([0-9]*\);.*/\1/p' rtl/blff_pkg.sv) \
	  --out tests/cases > cases.log 2>&1 || { tail -20 cases.log; exit 1; }
	tail -1 $(TE_SOURCE_DIR)/cases.log
	sha256sum $(TE_SOURCE_PATCH) > $@

$(TE_SOURCE_RTL): $(TE_SOURCE_STAMP)

# Synthesis of the patched top, with the released call, constraints and black boxes
# The released SRAM, PLL and partition views are read as they stand and never
# rebuilt from here: their digests stand in one file, rewritten only when one
# of them changes.
TE_SOURCE_VIEWS := $(TOP_SRAM_LIB) $(PLL_VIEWS) $(PARTITION_VIEWS)

$(TE_SOURCE_SYNTH)/views.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(TE_SOURCE_VIEWS) > $@.new || { rm -f $@.new; echo "released views missing: build the released top first"; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TE_SOURCE_SYNTH)/$(TOP).v: $(TE_SOURCE_SYNTH)/views.sha256 $(call hash,$(TE_SOURCE_RTL) $(TOP_SDC) $(SYNTH_SCRIPT) tools/tools.mk)
	mkdir -p $(TE_SOURCE_SYNTH)
	$(call synthesize,$(TOP),$(TE_SOURCE_RTL),$(TOP_SDC),$(TE_SOURCE_SYNTH),,$(TOP_SRAM_LIB) views/pll/blff_pll_ss_100C_1v60.lib $(TOP_PARTITION_VIEWS)/blff_harmonic_ss_100C_1v60.lib)

.PHONY: te-src te-synth
te-src: $(TE_SOURCE_STAMP)

te-synth: $(TE_SOURCE_SYNTH)/$(TOP).v
	@echo "patched top synthesized: $<"

# Cases of the patched generator
# Written again, they must equal the copy's, and every run of release 1.3
# must come out as the head's committed cases, the new trigger_edge run aside.
TE_SOURCE_CASES := build/trigger_edge/cases

.PHONY: te-cases-check
te-cases-check: $(TE_SOURCE_STAMP)
	rm -rf $(TE_SOURCE_CASES) && mkdir -p $(TE_SOURCE_CASES)
	cd $(TE_SOURCE_DIR) && python3 tests/cases/make_cases.py \
	  --width $$(sed -n 's/.*localparam int TRIG_WIDTH = \([0-9]*\);.*/\1/p' rtl/blff_pkg.sv) \
	  --out $(CURDIR)/$(TE_SOURCE_CASES) > $(CURDIR)/$(TE_SOURCE_CASES).log 2>&1 \
	  || { tail -20 $(CURDIR)/$(TE_SOURCE_CASES).log; exit 1; }
	diff -r -x '*.py' -x '__pycache__' $(TE_SOURCE_DIR)/tests/cases $(TE_SOURCE_CASES)
	@echo "cases: the patched copy's cases equal the regenerated ones"
	diff -r -x '*.py' -x '__pycache__' -x trigger_edge tests/cases $(TE_SOURCE_CASES)
	@test -s $(TE_SOURCE_CASES)/trigger_edge/script.hex || { echo "cases: no trigger_edge run written"; exit 1; }
	@echo "cases: the runs of release 1.3 are unchanged by the patch"

# Sign-off of the patched function: testbench, design description, coverage and mutants
.PHONY: function-trigger-edge
function-trigger-edge: $(TE_SOURCE_STAMP)
	signoff run signoff/blff_top_trigger_edge.toml --only lock,design,bench,coverage,mutants --out build/signoff/function_trigger_edge

# Mutants on the new logic: the default draw has none there, so four more draws
# run, seed 3 with one on cs_last, seed 4 two on the trigger AND, and seeds
# 12 and 16 one each on START_HELD
TE_MUTANT_SEEDS := 3 4 12 16
.PHONY: function-trigger-edge-draws
function-trigger-edge-draws: $(TE_SOURCE_STAMP)
	for seed in $(TE_MUTANT_SEEDS); do \
	  signoff run signoff/blff_top_trigger_edge.toml --only lock,design,mutants --seed $$seed \
	    --out build/signoff/function_trigger_edge_seed$$seed || exit 1; \
	done
