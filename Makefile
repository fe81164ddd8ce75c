# ==============================================================================
# Makefile : synthesis, layout, checks and sign-off of tororo_cpt
# ==============================================================================

DESIGN       := tororo_cpt
BUILD_DIR    ?= build
BUILD        := $(BUILD_DIR)/$(DESIGN)
# The layout repeats exactly only at the thread count it was made with; releases
# 2.0, 2.1, 3.0, 4.0 and 4.1 were laid out at 8, releases 1.0 and 1.1 at 4.
FLOW_THREADS ?= 8
FLOW_HOME    ?= /opt/orfs/flow
export FLOW_HOME

RTL_FILES     := $(shell python3 scripts/design_files.py rtl)
SYNTH_DIR     := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v
SYNTH_SDC     := constraints/tororo_cpt_layout.sdc
FLOW_SDC      := constraints/tororo_cpt_layout.sdc

SIGNOFF        ?= signoff
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
CI_CHECKS      ?= lock,design,bench,coverage,mutants

# The layout stage that make signoff builds to; the flow raises it as it grows.
LAYOUT_TARGET ?= place

.DEFAULT_GOAL := synth
.PHONY: synth early equivalence ci signoff signoff-run clock-report scan-shift four-state-netlist clean FORCE

-include flow/flow.mk

# The equivalence proof takes the last netlist of the CI flow.
EQ_NETLIST ?= $(if $(PLACED_NETLIST),$(PLACED_NETLIST),$(SYNTH_NETLIST))

include tools/tools.mk
-include tools/four_state.mk

FORCE:

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# The stamp holds the sums of every input and is rewritten only when one of
# them changes, so synthesis follows content, not dates.
SYNTH_INPUTS = $(RTL_FILES) $(SYNTH_SCRIPT) $(filter-out %_views.sdc,$(wildcard constraints/*.sdc)) design.json

$(SYNTH_DIR)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(SYNTH_INPUTS); echo "$(SYNTH_VERSION)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

synth: $(SYNTH_NETLIST)

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

early: $(PLACED_DEF)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

# Each step prints its run time. A failed step is noted and the sequence goes on,
# so one run shows every failure; a step after a failed one fails on its own.
CI_FAILED := $(BUILD)/ci.failed

define ci_step
	@echo "==== ci: $(1)"
	@start=$$(date +%s); $(2); status=$$?; \
	    echo "==== ci: $(1) took $$(( $$(date +%s) - start )) s, exit $$status"; \
	    [ $$status -eq 0 ] || echo "$(1)" >> $(CI_FAILED)
endef

# The model has no timing, so it cannot lose the strobe that re4_strobe_overrun
# overruns, and it keeps the last coefficient of tags that later frames repeat.
# That case is left out of the model step and judged by writing the corner cases
# again with their generator, which models both, and comparing the folders.
MODEL_CASES := $(filter-out tests/cases/re4_strobe_overrun/,$(sort $(wildcard tests/cases/*/)))

ci:
	@mkdir -p $(BUILD) && rm -f $(CI_FAILED)
	$(call ci_step,model self-test,python3 -m model.selftest)
	$(call ci_step,model against the cases,python3 -m model.tororo $(MODEL_CASES))
	$(call ci_step,corner cases against their generator,$(MAKE) --no-print-directory check-corner-cases)
	$(call ci_step,signoff $(CI_CHECKS),$(SIGNOFF) run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) --out $(BUILD)/signoff-ci)
	$(call ci_step,four-state simulation,$(MAKE) --no-print-directory four-state)
	$(call ci_step,unit tests,$(MAKE) --no-print-directory unit-tests)
	$(call ci_step,synthesis,$(MAKE) --no-print-directory synth)
	$(call ci_step,global placement,$(MAKE) --no-print-directory place-global)
	$(call ci_step,early sign-off,$(MAKE) --no-print-directory early)
	$(call ci_step,floorplan check,$(MAKE) --no-print-directory check-floorplan)
	$(call ci_step,pin check,$(MAKE) --no-print-directory check-pins)
	$(call ci_step,equivalence,$(MAKE) --no-print-directory equivalence)
	@if [ -s $(CI_FAILED) ]; then echo "==== ci: FAIL in" $$(paste -sd, $(CI_FAILED)); exit 1; fi
	@echo "==== ci: PASS"

CORNER_CASES_DIR := $(BUILD)/corner_cases

.PHONY: check-corner-cases
check-corner-cases:
	rm -rf $(CORNER_CASES_DIR) && mkdir -p $(CORNER_CASES_DIR)
	python3 tests/cases/generate_corners.py --out $(abspath $(CORNER_CASES_DIR)) > $(CORNER_CASES_DIR)/generate.log
	@written=$$(ls -d $(CORNER_CASES_DIR)/*/ 2>/dev/null | wc -l); \
	    committed=$$(ls -d tests/cases/re[0-9]*_*/ | wc -l); \
	    [ $$written -eq $$committed ] \
	        || { echo "check-corner-cases: $$written folders written, $$committed committed"; exit 1; }; \
	    for folder in $(CORNER_CASES_DIR)/*/; do \
	        name=$$(basename $$folder); \
	        diff -r $$folder tests/cases/$$name > /dev/null \
	            || { echo "check-corner-cases: $$name differs from its generator"; exit 1; }; \
	    done; \
	    echo "check-corner-cases: $$written cases equal to their generator's"

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# The project's own checks beside the sign-off command; the check files add theirs.
SIGNOFF_SCRIPTS += clock-report scan-shift four-state-netlist

# Clock trees at every mode and corner; fails on a clock-path slew over the SDC's
clock-report: $(FINAL_DEF)
	@for mode in func shift; do for corner in slow typical fast; do \
	    report=$(BUILD)/clock_$${mode}_$$corner.rpt; \
	    CLOCK_DEF=$(FINAL_DEF) CLOCK_SPEF=$(FINAL_SPEF) \
	    CLOCK_SDC=constraints/tororo_cpt_$$mode.sdc CLOCK_CORNER=$$corner \
	    FLOW_HOME=$(FLOW_HOME) $(OPENROAD_EXE) -exit scripts/clock_report.tcl > $$report 2>&1 \
	        || { tail -n 20 $$report; exit 1; }; \
	    grep -v '^\[\|^read' $$report; \
	done; done

# Shift through every chain of the routed netlist, then through a copy with one
# chain broken, which must fail on that chain alone
scan-shift: $(FINAL_DEF)
	SCAN_SIMULATOR="$(SCAN_SIMULATOR)" python3 scripts/scan_shift_run.py \
	    --netlist $(FINAL_NETLIST) --chains $(FINAL_CHAINS) --work $(realpath $(BUILD))/scan_shift
	SCAN_SIMULATOR="$(SCAN_SIMULATOR)" python3 scripts/scan_shift_run.py \
	    --netlist $(FINAL_NETLIST) --chains $(FINAL_CHAINS) --work $(realpath $(BUILD))/scan_shift \
	    --break-chain 7

# No handshake output of the routed netlist is unknown after reset, from
# unknown flops; a run without reset must fail
four-state-netlist: $(FINAL_DEF)
	FOUR_STATE_SIMULATOR="$(FOUR_STATE_SIMULATOR)" python3 scripts/four_state_run.py \
	    --netlist $(FINAL_NETLIST) --work $(realpath $(BUILD))/four_state_netlist
	FOUR_STATE_SIMULATOR="$(FOUR_STATE_SIMULATOR)" python3 scripts/four_state_run.py \
	    --netlist $(FINAL_NETLIST) --work $(realpath $(BUILD))/four_state_netlist --no-reset

# Vt mix with TT leakage, and utilization, of the routed layout or CHECKED_DEF.
# A run that stops before its report shows the end of its log instead.
CHECKED_DEF ?= $(FINAL_DEF)
SIGNOFF_SCRIPTS += vt-mix utilization

.PHONY: vt-mix utilization

VT_MIX = FLOW_HOME=$(FLOW_HOME) $(OPENROAD_EXE) -no_splash -exit scripts/vt_mix.tcl

vt-mix: $(CHECKED_DEF)
	@mkdir -p $(BUILD)
	@VT_DEF=$(CHECKED_DEF) $(VT_MIX) > $(BUILD)/vt_mix.rpt 2>&1; status=$$?; \
	    sed -n '/^Vt mix of/,$$p' $(BUILD)/vt_mix.rpt | grep . || tail -n 5 $(BUILD)/vt_mix.rpt; \
	    exit $$status

utilization: $(CHECKED_DEF)
	@mkdir -p $(BUILD)
	@UTILIZATION_DEF=$(CHECKED_DEF) FLOW_HOME=$(FLOW_HOME) $(OPENROAD_EXE) -no_splash -exit \
	    scripts/utilization.tcl > $(BUILD)/utilization.rpt 2>&1; status=$$?; \
	    sed -n '/^Utilization of/,$$p' $(BUILD)/utilization.rpt | grep . || tail -n 5 $(BUILD)/utilization.rpt; \
	    exit $$status

# Every check runs, also after one has failed, and the target fails if any did.
signoff:
	$(MAKE) --no-print-directory synth $(LAYOUT_TARGET)
	$(MAKE) --no-print-directory -k signoff-run $(SIGNOFF_SCRIPTS)

signoff-run:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS)

# ------------------------------------------------------------------------------
# Area account
# ------------------------------------------------------------------------------

# Standard-cell area by unit and by flow step, from every stage database of a
# flow folder. AREA_FLOW names another build's folder, the one that holds base
# and recovered (.../flow/results/asap7/tororo_cpt). The stages that the flow
# copies under a new name are read as well and must show no change. A missing
# database fails the target. The slack of every cell of the final DEF, at both
# corners in both modes, bounds what the repair steps could give back.
AREA_FLOW     ?=
AREA_BASE     := $(if $(AREA_FLOW),$(AREA_FLOW)/base,$(FLOW_RESULTS))
AREA_RECOVERY := $(if $(AREA_FLOW),$(AREA_FLOW)/recovered,$(RECOVERY_RESULTS))
AREA_DEF      ?= $(if $(AREA_FLOW),$(abspath $(AREA_FLOW)/../../../../final/$(DESIGN).def),$(FINAL_DEF))
AREA_SPEF     ?= $(if $(AREA_FLOW),$(abspath $(AREA_FLOW)/../../../../final/$(DESIGN).spef),$(FINAL_SPEF))
AREA_SCENES   := slow_func slow_shift fast_func fast_shift
AREA_DIR      := $(BUILD)/area
AREA_REPORT   := $(BUILD)/area_account.rpt
AREA_STAGES   := 1_synth 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell \
                 2_4_floorplan_pdn 2_floorplan 3_1_place_gp_skip_io 3_2_place_iop \
                 3_3_place_gp 3_4_place_resized 3_5_place_dp 3_place 4_1_cts 4_cts \
                 5_1_grt 5_2_route 5_3_fillcell 5_route 6_1_fill 6_final \
                 recovered_6_1_fill recovered_6_final

.PHONY: area-account

area-account:
	@rm -rf $(AREA_DIR) $(AREA_REPORT) && mkdir -p $(AREA_DIR)
	@for stage in $(AREA_STAGES); do \
	    case $$stage in \
	        recovered_*) odb=$(AREA_RECOVERY)/$${stage#recovered_}.odb ;; \
	        *)           odb=$(AREA_BASE)/$$stage.odb ;; \
	    esac; \
	    [ -f $$odb ] || { echo "area-account: stage database $$odb is missing"; exit 1; }; \
	    AREA_ODB=$$odb AREA_DUMP=$(AREA_DIR)/$$stage.tsv $(OPENROAD_EXE) -no_splash -exit \
	        scripts/area_account.tcl > $(AREA_DIR)/$$stage.log 2>&1 \
	        || { tail -n 5 $(AREA_DIR)/$$stage.log; exit 1; }; \
	done
	@for file in $(AREA_DEF) $(AREA_SPEF); do \
	    [ -f $$file ] || { echo "area-account: final layout file $$file is missing"; exit 1; }; \
	done
	@pids=""; for scene in $(AREA_SCENES); do \
	    AREA_DEF=$(AREA_DEF) AREA_SPEF=$(AREA_SPEF) AREA_CORNER=$${scene%_*} \
	    AREA_SDC=constraints/$(DESIGN)_$${scene#*_}.sdc AREA_SLACK=$(AREA_DIR)/slack_$$scene.tsv \
	    $(OPENROAD_EXE) -no_splash -exit scripts/area_slack.tcl > $(AREA_DIR)/slack_$$scene.log 2>&1 & \
	    pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	[ $$status -eq 0 ] || { tail -n 3 $(AREA_DIR)/slack_*.log; exit 1; }
	@python3 scripts/area_account.py $(foreach stage,$(AREA_STAGES),--stage $(stage)=$(AREA_DIR)/$(stage).tsv) \
	    $(foreach scene,$(AREA_SCENES),--slack $(scene)=$(AREA_DIR)/slack_$(scene).tsv) \
	    --placed 3_place --final recovered_6_final --def $(AREA_DEF) --out $(AREA_REPORT) \
	    > $(AREA_DIR)/account.log; status=$$?; \
	    grep '^SUM CHECK\|^DEF CHECK\|^AREA ACCOUNT' $(AREA_DIR)/account.log; \
	    [ $$status -eq 0 ] && echo "area-account: $(AREA_REPORT)"; exit $$status

# ------------------------------------------------------------------------------
# Unit testbenches
# ------------------------------------------------------------------------------

# Each testbench is built once and run for every seed. A run passes only on its
# own UNIT PASS line, so a crash or a time-out fails.
UNIT_DIR      ?= $(BUILD_DIR)/units
UNIT_THREADS  ?= 4
UNIT_SEEDS    ?= 1 2 3
UNIT_TIMEOUT  ?= 300
UNIT_TESTS    := gold estimator corners late_run
UNIT_VERILATE  = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(UNIT_THREADS)

UNIT_RTL             ?= rtl
UNIT_COMMON          := $(UNIT_RTL)/tororo_pkg.sv $(UNIT_RTL)/lib/tororo_clock_gate.sv tb/models/ICGx1_ASAP7_75t_R.sv
UNIT_FILES_gold      := $(UNIT_RTL)/tororo_pilot_gold.sv
UNIT_FILES_estimator := $(wildcard $(UNIT_RTL)/tororo_pilot*.sv) tests/units/tororo_pilot_store_model.sv
UNIT_FILES_corners   := $(UNIT_FILES_estimator)
UNIT_FILES_late_run  := $(UNIT_FILES_estimator)

# Testbenches of the release 4.0 parts, named by their own top modules
UNIT_TESTS           += store
UNIT_TOP_store       := tororo_kalman_store_tb
UNIT_FILES_store     := $(UNIT_RTL)/tororo_pilot_cordic.sv $(wildcard $(UNIT_RTL)/tororo_kalman_store*.sv)
UNIT_TESTS           += generators
UNIT_FILES_generators = $(wildcard $(UNIT_RTL)/tororo_pilot*.sv)
UNIT_TESTS           += descriptor span
UNIT_TOP_descriptor  := tororo_kalman_descriptor_tb
UNIT_TOP_span        := tororo_kalman_span_tb
UNIT_FILES_engine     = tb/models/fakeram7_256x256.sv $(UNIT_RTL)/lib/tororo_ram_256x256.sv \
                        $(wildcard $(UNIT_RTL)/tororo_kalman*.sv) $(UNIT_RTL)/tororo_smoother.sv
UNIT_FILES_descriptor = $(UNIT_FILES_engine) $(UNIT_RTL)/tororo_pilot_cordic.sv
UNIT_FILES_span       = $(UNIT_FILES_engine) $(wildcard $(UNIT_RTL)/tororo_pilot*.sv)
UNIT_TESTS           += control
UNIT_TOP_control     := tororo_control_tb
UNIT_FILES_control   := $(UNIT_RTL)/tororo_control.sv $(UNIT_RTL)/tororo_ring.sv \
                        $(UNIT_RTL)/lib/tororo_sync.sv $(UNIT_RTL)/lib/tororo_reset_sync.sv

unit_top = $(or $(UNIT_TOP_$(1)),tororo_pilot_$(1)_tb)

.PHONY: unit-tests $(UNIT_TESTS:%=unit-test-%)
unit-tests: $(UNIT_TESTS:%=unit-test-%)
	@echo "unit-tests: PASS"

$(UNIT_TESTS:%=unit-test-%): unit-test-%:
	@mkdir -p $(UNIT_DIR)/$*
	@$(UNIT_VERILATE) -Mdir $(UNIT_DIR)/$* --top-module $(call unit_top,$*) -o tb \
	    $(UNIT_COMMON) $(UNIT_FILES_$*) tests/units/$(call unit_top,$*).sv \
	    > $(UNIT_DIR)/$*/build.log 2>&1 || { tail -n 20 $(UNIT_DIR)/$*/build.log; exit 1; }
	@for seed in $(UNIT_SEEDS); do \
	    log=$(UNIT_DIR)/$*/seed$$seed.log; \
	    timeout $(UNIT_TIMEOUT) $(UNIT_DIR)/$*/tb +seed=$$seed > $$log 2>&1; \
	    grep '^UNIT FAIL' $$log | head -n 20; \
	    grep '^UNIT PASS' $$log || { echo "unit-test-$*: seed $$seed failed, see $$log"; exit 1; }; \
	    ! grep -q '^UNIT FAIL' $$log || exit 1; \
	done

# ------------------------------------------------------------------------------
# Releases
# ------------------------------------------------------------------------------

# A release is rebuilt from its commit alone: the commit is extracted from the
# repository's history into the build folder and its own make signoff runs
# there, with the release bars. The main line's files take no part.
RELEASE_COMMIT_1.0 := 10d358ba1e06a3cd4b137f1507cf6e98ac09e179
RELEASE_COMMIT_1.1 := b1a2730f9bd1dbb8272fbf1a99e76965f7d77665
RELEASE_COMMIT_2.0 := bd0425fcfb25fce1813015d84bdf1cfac39f8565
RELEASE_COMMIT_2.1 := e3fd7f776a002031781f5ffae72d1b1fa6dd123f
RELEASE_COMMIT_3.0 := b656efcc9fbcea26da48aaed0b9bbdf98b28d8a8
RELEASE_COMMIT_4.0 := e497331dce2e0718d9db3d6deb2e91e9fd263ee6
RELEASE_COMMIT_4.1 := d99528d7d0186b1bbe6bcdc26d40cd57229133a7
RELEASE_COMMIT_4.2 := 91b09dceb4dee58b70ba8006e4ddcf06f0ae2c10
RELEASE_COMMIT_4.3 := 5dc58de8cf58a09ad083c034365adfe8302c5722
RELEASE            ?= 1.1
RELEASE_DIR        := $(BUILD_DIR)/release-$(RELEASE)
RELEASE_THREADS    := $(if $(filter 2.0 2.1 3.0 4.0 4.1 4.2 4.3,$(RELEASE)),8,4)

.PHONY: release-signoff
release-signoff:
	@[ -n "$(RELEASE_COMMIT_$(RELEASE))" ] || { echo "release-signoff: no release $(RELEASE)"; exit 1; }
	rm -rf $(RELEASE_DIR)
	mkdir -p $(RELEASE_DIR)
	git archive --format=tar $(RELEASE_COMMIT_$(RELEASE)) | tar -x -C $(RELEASE_DIR)
	$(MAKE) -C $(RELEASE_DIR) signoff SIGNOFF_FLAGS=--release FLOW_THREADS=$(RELEASE_THREADS) BUILD_DIR=build

# Failing cases of the known limitations of the main line; the target fails
# while any stands. Release 1.1 closed design review item P5, so its case
# tests/known/p5_user_reuse.py, which fails on the model of release 1.0, is no
# longer listed.
KNOWN_LIMITATION_CASES :=

.PHONY: known-limitations
known-limitations:
	@for case in $(KNOWN_LIMITATION_CASES); do python3 $$case || exit 1; done
	@echo "No known limitation of the main line has a failing case."

# ------------------------------------------------------------------------------
# Layout picture of the README
# ------------------------------------------------------------------------------

# Drawn from the final DEF and reduced to 600 pixels wide for the README.
FINAL_PICTURE := $(FINAL_DIR)/$(DESIGN)_final.png

.PHONY: final-picture
final-picture: $(FINAL_PICTURE)

$(FINAL_PICTURE): $(FINAL_DEF) scripts/layout_picture.tcl
	LAYOUT_DEF=$(FINAL_DEF) LAYOUT_PNG=$(FINAL_DIR)/$(DESIGN)_final_full.png FLOW_HOME=$(FLOW_HOME) \
	    QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/layout_picture.tcl \
	    > $(FINAL_DIR)/picture.log 2>&1 || { tail -n 5 $(FINAL_DIR)/picture.log; exit 1; }
	convert $(FINAL_DIR)/$(DESIGN)_final_full.png -resize 600x -colors 256 PNG8:$@

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

VIEWS_DIR := $(abspath $(BUILD))/views
VIEWS_SDC := constraints/tororo_cpt_views.sdc
VIEWS     := $(addprefix $(VIEWS_DIR)/$(DESIGN),.gds .lef _ss.lib _ff.lib .v .spef .sdc \
                                              _scan_chains.tsv _vt_mix.rpt)
STA       ?= sta -no_splash

SIGNOFF_SCRIPTS += check-views check-pin-access

.PHONY: views check-views check-pin-access

views: $(VIEWS)

$(VIEWS_DIR)/$(DESIGN).gds: $(FINAL_DEF)
	@mkdir -p $(@D)
	cp $(FINAL_GDS) $@

$(VIEWS_DIR)/$(DESIGN).v: $(FINAL_DEF)
	@mkdir -p $(@D)
	cp $(FINAL_NETLIST) $@

$(VIEWS_DIR)/$(DESIGN).spef: $(FINAL_DEF)
	@mkdir -p $(@D)
	cp $(FINAL_SPEF) $@

$(VIEWS_DIR)/$(DESIGN)_scan_chains.tsv: $(FINAL_DEF)
	@mkdir -p $(@D)
	cp $(FINAL_CHAINS) $@

$(VIEWS_DIR)/$(DESIGN).lef: $(FINAL_DEF) scripts/views_abstract.tcl
	@mkdir -p $(@D) && rm -f $@
	VIEWS_DEF=$(FINAL_DEF) VIEWS_LEF=$@ FLOW_HOME=$(FLOW_HOME) \
	    $(OPENROAD_EXE) -exit scripts/views_abstract.tcl > $(VIEWS_DIR)/lef.log 2>&1 \
	    || { tail -n 20 $(VIEWS_DIR)/lef.log; exit 1; }

# Each corner is written in a session of its own, so that the fast view never
# takes a slow delay. The slow session also writes the SDC view.
VIEWS_TIMING_INPUTS := $(FINAL_DEF) $(VIEWS_SDC) constraints/tororo_cpt.sdc scripts/views_timing.tcl

define views_timing
	@mkdir -p $(VIEWS_DIR) && rm -f $(2)
	VIEWS_DEF=$(FINAL_DEF) VIEWS_SPEF=$(FINAL_SPEF) VIEWS_SDC=$(VIEWS_SDC) \
	    VIEWS_CORNER=$(1) VIEWS_LIB=$(2) VIEWS_HANDOFF_SDC=$(3) FLOW_HOME=$(FLOW_HOME) \
	    $(OPENROAD_EXE) -exit scripts/views_timing.tcl > $(VIEWS_DIR)/timing_$(1).log 2>&1 \
	    || { tail -n 20 $(VIEWS_DIR)/timing_$(1).log; exit 1; }
endef

$(VIEWS_DIR)/$(DESIGN)_ss.lib $(VIEWS_DIR)/$(DESIGN).sdc &: $(VIEWS_TIMING_INPUTS)
	$(call views_timing,slow,$(VIEWS_DIR)/$(DESIGN)_ss.lib,$(VIEWS_DIR)/$(DESIGN).sdc)

$(VIEWS_DIR)/$(DESIGN)_ff.lib: $(VIEWS_TIMING_INPUTS)
	$(call views_timing,fast,$@,)

# Vt mix and TT leakage after and before the recovery. A layout that misses its
# limits exits 1 and is still read, so that the report tells the unrecovered
# mix, and the report script alone decides.
$(VIEWS_DIR)/$(DESIGN)_vt_mix.rpt: $(FINAL_DEF) scripts/vt_mix.tcl scripts/vt_mix_report.tcl
	@mkdir -p $(@D) && rm -f $@
	@for layout in recovered unrecovered; do \
	    def=$(FINAL_DEF); [ $$layout = recovered ] || def=$(FINAL_UNRECOVERED_DEF); \
	    VT_DEF=$$def $(VT_MIX) > $(VIEWS_DIR)/vt_mix_$$layout.log 2>&1; \
	    [ $$? -le 1 ] || { tail -n 5 $(VIEWS_DIR)/vt_mix_$$layout.log; exit 1; }; \
	done
	tclsh scripts/vt_mix_report.tcl $(VIEWS_DIR)/vt_mix_recovered.log \
	    $(VIEWS_DIR)/vt_mix_unrecovered.log $@ $(VT_MIX_STEP) > /dev/null

# The views must agree on pins and corners, and the SS view given in place of
# the FF view must be refused
VIEWS_CHECK = STA="$(STA)" python3 scripts/check_views.py --design $(DESIGN) \
              --netlist $(VIEWS_DIR)/$(DESIGN).v --lef $(VIEWS_DIR)/$(DESIGN).lef \
              --ss $(VIEWS_DIR)/$(DESIGN)_ss.lib

check-views: $(VIEWS)
	$(VIEWS_CHECK) --ff $(VIEWS_DIR)/$(DESIGN)_ff.lib
	@echo "The SS view given as the FF view, which must be refused:"
	@$(VIEWS_CHECK) --ff $(VIEWS_DIR)/$(DESIGN)_ss.lib > $(VIEWS_DIR)/check_swapped.log 2>&1; \
	    status=$$?; grep '^FAIL\|^ERROR' $(VIEWS_DIR)/check_swapped.log; \
	    [ $$status -eq 1 ] || { echo "check-views: the swapped views were not refused"; exit 1; }

# A trial top routes every signal pin of the LEF to a pin on its own die edge.
# The same LEF without the design rule width of its obstruction must fail.
PIN_ACCESS_DIR := $(VIEWS_DIR)/pin_access
PIN_ACCESS      = FLOW_HOME=$(FLOW_HOME) ACCESS_THREADS=$(FLOW_THREADS) \
                  $(OPENROAD_EXE) -exit scripts/views_pin_access.tcl

check-pin-access: $(VIEWS_DIR)/$(DESIGN).lef scripts/views_pin_access.tcl
	@mkdir -p $(PIN_ACCESS_DIR)/views $(PIN_ACCESS_DIR)/wide_rule
	@ACCESS_LEF=$< ACCESS_DIR=$(PIN_ACCESS_DIR)/views $(PIN_ACCESS) \
	    > $(PIN_ACCESS_DIR)/views/run.log 2>&1; status=$$?; \
	    sed -n '/^Abstract/,$$p' $(PIN_ACCESS_DIR)/views/run.log; \
	    grep -q '^PIN ACCESS PASS' $(PIN_ACCESS_DIR)/views/run.log && [ $$status -eq 0 ] \
	    || { tail -n 5 $(PIN_ACCESS_DIR)/views/run.log; exit 1; }
	@echo "The LEF without the design rule width, which must fail:"
	@sed 's/ DESIGNRULEWIDTH [0-9.]*//' $< > $(PIN_ACCESS_DIR)/wide_rule/$(DESIGN).lef
	@ACCESS_LEF=$(PIN_ACCESS_DIR)/wide_rule/$(DESIGN).lef ACCESS_DIR=$(PIN_ACCESS_DIR)/wide_rule \
	    $(PIN_ACCESS) > $(PIN_ACCESS_DIR)/wide_rule/run.log 2>&1; status=$$?; \
	    grep '^DRC violations\|^PIN ACCESS' $(PIN_ACCESS_DIR)/wide_rule/run.log; \
	    [ $$status -eq 1 ] && grep -q '^PIN ACCESS FAIL' $(PIN_ACCESS_DIR)/wide_rule/run.log \
	    || { echo "check-pin-access: the LEF without the design rule width was not refused"; exit 1; }

clean:
	rm -rf $(BUILD)
