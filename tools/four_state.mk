# ==============================================================================
# four_state.mk : four-state simulation of the top through its resets
# ==============================================================================

POPPY ?= poppy

FOUR_STATE_DIR    = $(BUILD)/four_state
FOUR_STATE_RUNS  ?= reset_traffic reset_crossing workload
FOUR_STATE_BENCH  = $(shell python3 scripts/design_files.py bench) tb/tororo_xcheck_tb.sv
FOUR_STATE_DEFINES ?=

.PHONY: four-state

# A run passes on exit 0 with both verdicts in its log. The simulator exits 1
# on $error and on any failed assertion, including the design's own.
four-state:
	@mkdir -p $(FOUR_STATE_DIR)
	@failed=; \
	for run in $(FOUR_STATE_RUNS); do \
	    log=$(FOUR_STATE_DIR)/$$run.log; \
	    $(POPPY) sim --timescale 1ns/1ps --threads $(FLOW_THREADS) \
	        --cache $(FOUR_STATE_DIR)/cache --top tororo_xcheck_tb \
	        $(if $(FOUR_STATE_DEFINES),'$(FOUR_STATE_DEFINES)') \
	        $(RTL_FILES) $(FOUR_STATE_BENCH) +test=$$run > $$log 2>&1; \
	    status=$$?; \
	    verdict=$$(grep -E '^XCHECK (PASS|FAIL)' $$log | tail -n 1); \
	    echo "four-state $$run: exit $$status, $${verdict:-no verdict}"; \
	    if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $$log || ! grep -q '^XCHECK PASS' $$log; then \
	        grep -E '^ERROR' $$log | head -n 8; \
	        failed="$$failed $$run"; \
	    fi; \
	done; \
	if [ -n "$$failed" ]; then echo "FOUR-STATE FAIL:$$failed"; exit 1; fi; \
	echo "FOUR-STATE PASS"
