# Drive saturation ECO: patched sources, synthesis and sign-off of the function

ECO_SRC := build/eco/src
ECO_SYNTH := build/eco/synth
ECO_PATCH := eco/drive_saturation.patch
ECO_STAMP := $(ECO_SRC)/patched.txt
ECO_RELEASED := $(sort $(shell find rtl tb model tests -type f -not -path '*/__pycache__/*'))
ECO_TOP_RTL := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(TOP_RTL))

# Copy the released sources, apply the patch and write the cases with the patched generator
# Case files come from the generator alone, so a patch that carries one is refused.
$(ECO_STAMP): $(call hash,$(ECO_PATCH) eco/source.mk $(ECO_RELEASED))
	@if grep '^+++ b/tests/cases/' $(ECO_PATCH) | grep -v '/make_cases\.py'; then \
	  echo "$(ECO_PATCH) carries generated case files"; exit 1; fi
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb model tests $(ECO_SRC)/
	find $(ECO_SRC)/tests/cases -mindepth 1 -maxdepth 1 -type d -exec rm -rf {} +
	cd $(ECO_SRC) && patch -p1 --forward --batch --no-backup-if-mismatch < $(CURDIR)/$(ECO_PATCH) > patch.log 2>&1 \
	  || { cat patch.log; exit 1; }
	@if find $(ECO_SRC) -name '*.rej' -o -name '*.orig' | grep .; then echo "$(ECO_PATCH) does not apply cleanly"; exit 1; fi
	cd $(ECO_SRC) && python3 tests/cases/make_cases.py \
	  --width $$(sed -n 's/.*localparam int TRIG_WIDTH = \([0-9]*\);.*/\1/p' rtl/blff_pkg.sv) \
	  --out tests/cases > cases.log 2>&1 || { tail -20 cases.log; exit 1; }
	tail -1 $(ECO_SRC)/cases.log
	sha256sum $(ECO_PATCH) > $@

$(ECO_TOP_RTL): $(ECO_STAMP)

# Synthesis of the patched top alone, with the released call, constraints, black boxes and Liberty
# The released SRAM and partition views are read as they stand, never rebuilt from here: their
# digests stand in one file, rewritten only when one of them changes.
ECO_SYNTH_VIEWS := $(TOP_SRAM_LIB) $(PARTITION_VIEWS)

$(ECO_SYNTH)/views.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_SYNTH_VIEWS) > $@.new || { rm -f $@.new; echo "released views missing: build the released top first"; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_SYNTH)/$(TOP).v: $(ECO_SYNTH)/views.sha256 $(call hash,$(ECO_TOP_RTL) $(TOP_SDC) $(SYNTH_SCRIPT) tools/tools.mk $(PLL_VIEWS))
	mkdir -p $(ECO_SYNTH)
	$(call synthesize,$(TOP),$(ECO_TOP_RTL),$(TOP_SDC),$(ECO_SYNTH),,$(TOP_SRAM_LIB) views/pll/blff_pll_ss_100C_1v60.lib $(TOP_PARTITION_VIEWS)/blff_harmonic_ss_100C_1v60.lib)

# Hold of CLIP_COUNT at its maximum, 2^24 clipped words, which the top's runs are far too short to reach
ECO_HOLD_FILES := $(addprefix $(ECO_SRC)/,rtl/blff_pkg.sv rtl/blff_reset_sync.sv rtl/blff_drive_summer.sv \
  tests/drive_status/blff_drive_status_tb.sv)

.PHONY: eco-check-drive-status
eco-check-drive-status: $(ECO_STAMP)
	mkdir -p $(ECO_SRC)/checks
	$(call simulate,blff_drive_status_tb,$(ECO_HOLD_FILES),$(ECO_SRC)/checks/drive_status_hold.log)

.PHONY: eco-src eco-synth function-eco
eco-src: $(ECO_STAMP)

eco-synth: $(ECO_SYNTH)/$(TOP).v
	@echo "patched top synthesized: $<"

function-eco: $(ECO_STAMP)
	signoff run signoff/blff_top_drive_saturation.toml -j 4 --only lock,design,bench,coverage,mutants --out build/signoff/function_eco
