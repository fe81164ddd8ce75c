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

# ------------------------------------------------------------------------------
# Layout change on the released database
# ------------------------------------------------------------------------------

# The ECO starts from the database that release 1.0 signed off, after its Vt
# recovery, in a flow variant of its own beside the released ones, because the
# GDS merge finds the LEFs relative to the DEF.
ECO_RESULTS      := $(FLOW_WORK)/results/asap7/$(DESIGN)/eco1
ECO_START        := $(RECOVERY_RESULTS)/6_final.odb
ECO_LAYOUT_STAMP := $(abspath $(ECO_BUILD))/layout_inputs.sha256
ECO_FINAL_DIR    := $(abspath $(ECO_BUILD))/final
ECO_FINAL_DEF    := $(ECO_FINAL_DIR)/$(DESIGN).def

$(ECO_LAYOUT_STAMP): $(FINAL_DEF) FORCE
	@mkdir -p $(@D)
	@sha256sum eco/p5_release_layout.tcl $(ECO_START) $(RECOVERY_RESULTS)/6_1_fill.sdc > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_LAYOUT_STAMP)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp $(ECO_START) $(@D)/6_eco_start.odb
	cp $(RECOVERY_RESULTS)/6_1_fill.sdc $(@D)/6_1_fill.sdc
	$(FLOW_MAKE) FLOW_VARIANT=eco1 run RUN_SCRIPT=$(abspath eco/p5_release_layout.tcl) \
	    RUN_LOG_NAME_STEM=6_eco
	test -s $@

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	$(FLOW_MAKE) FLOW_VARIANT=eco1 do-6_report do-gds

$(ECO_FINAL_DEF): $(ECO_RESULTS)/6_final.gds
	mkdir -p $(ECO_FINAL_DIR)
	cp $(ECO_RESULTS)/6_final.def $(ECO_FINAL_DEF)
	cp $(ECO_RESULTS)/6_final.gds $(ECO_FINAL_DIR)/$(DESIGN).gds
	cp $(ECO_RESULTS)/6_final.v $(ECO_FINAL_DIR)/$(DESIGN).v
	cp $(ECO_RESULTS)/6_final.spef $(ECO_FINAL_DIR)/$(DESIGN).spef
	cp $(FINAL_CHAINS) $(ECO_FINAL_DIR)/scan_chains.tsv
	ln -sf $(RELEASE_FINAL_DEF) $(ECO_FINAL_DIR)/$(DESIGN)_before_eco.def

.PHONY: eco-final
eco-final: $(ECO_FINAL_DEF)

# ------------------------------------------------------------------------------
# Checks and views of the ECO's layout
# ------------------------------------------------------------------------------

# With ECO_LAYOUT=1 the project's own checks, the sign-off run and the views
# read the ECO's layout. The layout before the change is release 1.0's, linked
# under a name of its own, so that the Vt-mix report compares the two.
RELEASE_FINAL_DEF := $(FINAL_DEF)

ifeq ($(ECO_LAYOUT),1)
BUILD                 := $(ECO_BUILD)
SIGNOFF_CONFIG        := $(ECO_CONFIG)
FINAL_UNRECOVERED_DEF := $(ECO_FINAL_DIR)/$(DESIGN)_before_eco.def
FINAL_DIR             := $(ECO_FINAL_DIR)
FINAL_DEF             := $(ECO_FINAL_DEF)
FINAL_GDS             := $(ECO_FINAL_DIR)/$(DESIGN).gds
FINAL_NETLIST         := $(ECO_FINAL_DIR)/$(DESIGN).v
FINAL_SPEF            := $(ECO_FINAL_DIR)/$(DESIGN).spef
FINAL_CHAINS          := $(ECO_FINAL_DIR)/scan_chains.tsv
VT_MIX_STEP           := "ECO 1"
endif

.PHONY: eco-signoff eco-views

eco-signoff: eco-synth eco-final
	$(MAKE) --no-print-directory -k ECO_LAYOUT=1 signoff-run $(SIGNOFF_SCRIPTS)

eco-views: eco-final
	$(MAKE) --no-print-directory ECO_LAYOUT=1 views
