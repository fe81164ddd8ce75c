# ==============================================================================
# eco.mk : first ECO of the released layout, release 1.1
# ==============================================================================

ECO_NAME     := tororo_cpt_eco1
ECO_BUILD    := $(BUILD_DIR)/$(ECO_NAME)
ECO_SRC      := $(ECO_BUILD)/src
ECO_CONFIG   := signoff/$(ECO_NAME).toml
ECO_DESIGN   := eco/design.json
ECO_PATCHES  := $(sort $(wildcard eco/[0-9]*.patch))
ECO_TREE     := rtl tb tests model

# Evaluated in recipes only, once the copy exists
ECO_RTL_FILES   = $(shell python3 scripts/design_files.py rtl $(ECO_DESIGN))
ECO_BENCH_FILES = $(shell python3 scripts/design_files.py bench $(ECO_DESIGN))

.PHONY: eco-src eco-synth eco-four-state eco-ci

# ------------------------------------------------------------------------------
# Patched copy of the sources
# ------------------------------------------------------------------------------

# The copy is made again when a patch or a source file changes its content.
$(ECO_BUILD)/src.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_PATCHES) $$(find $(ECO_TREE) -type f ! -path '*/__pycache__/*' | sort) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_SRC)/patched: $(ECO_BUILD)/src.sha256
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_TREE) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	    echo "applying $$patch"; \
	    patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	touch $@

eco-src: $(ECO_SRC)/patched

# ------------------------------------------------------------------------------
# Synthesis of the patched RTL
# ------------------------------------------------------------------------------

# The netlist that the equivalence check of the ECO compares the layout with
eco-synth: eco-src
	$(MAKE) --no-print-directory synth BUILD=$(ECO_BUILD) RTL_FILES="$(ECO_RTL_FILES)"

# ------------------------------------------------------------------------------
# Four-state run of the patched RTL
# ------------------------------------------------------------------------------

eco-four-state: eco-src
	$(MAKE) --no-print-directory four-state BUILD=$(ECO_BUILD) RTL_FILES="$(ECO_RTL_FILES)" \
	    FOUR_STATE_BENCH="$(ECO_BENCH_FILES) $(ECO_SRC)/tb/tororo_xcheck_tb.sv" \
	    FOUR_STATE_DEFINES='+define+CASE_ROOT="$(ECO_SRC)/tests/cases/"' 
