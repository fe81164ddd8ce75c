# ==============================================================================
# tools.mk : commands of synthesis, router and equivalence checker
# ==============================================================================

GATESYN      ?= gatesyn
OPENROAD_EXE ?= $(shell command -v laypnr)
export OPENROAD_EXE

SYNTH_VERSION = $(shell $(GATESYN) --version)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

SYNTH_SCRIPT := tools/synth.tcl

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	rm -rf $@ $(SYNTH_DIR)/stages
	SYNTH_THREADS=$(FLOW_THREADS) $(GATESYN) $(SYNTH_SCRIPT) $(SYNTH_SDC) $(SYNTH_DIR) \
	    $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-6]|PROOF-001' $(SYNTH_DIR)/synth.log || true

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

# The checker refuses a path through a link and inputs in its own folder, so the
# job runs in the real build folder with its inputs one level below.
equivalence: $(SYNTH_NETLIST) $(EQ_NETLIST)
	tools/eqcheck.sh $(realpath $(BUILD))/eqcheck $(EQ_NETLIST) $(SYNTH_DIR)/stages \
	    $(RTL_FILES)

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------

# The kit's cell models run without their timing checks.
SCAN_SIMULATOR = poppy sim --top scan_shift_tb -nospecify

# ------------------------------------------------------------------------------
# Four-state reset of the routed netlist
# ------------------------------------------------------------------------------

# The kit's cell models run without their timing checks.
FOUR_STATE_SIMULATOR = poppy sim --top four_state_tb -nospecify
