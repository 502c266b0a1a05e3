# ============================================================================
# Makefile : trellis detector from RTL to layout and its checks
# ============================================================================

SHELL         := bash
.SHELLFLAGS   := -eo pipefail -c
.DEFAULT_GOAL := synth
.DELETE_ON_ERROR:

# The released detector, or its four-engine derivative (DESIGN=trellis_detector_e4,
# or an e4- target), each in a build folder of its own
DESIGN  ?= trellis_detector
DERIVATIVE := trellis_detector_e4

ifeq ($(DESIGN),trellis_detector)
ENGINES     ?= 3
BUILD       := build
DESIGN_FILE := design.json
else ifeq ($(DESIGN),$(DERIVATIVE))
override ENGINES := 4
BUILD       := build/e4
DESIGN_FILE := designs/$(DERIVATIVE).json
else
$(error DESIGN must be trellis_detector or $(DERIVATIVE))
endif

THREADS ?= 4

export THREADS
export FLOW_HOME    ?= /opt/orfs/flow
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

# ----------------------------------------------------------------------------
# Folders and files
# ----------------------------------------------------------------------------
SYN_DIR        := $(BUILD)/syn
PNR_DIR        := $(BUILD)/pnr
EQ_DIR         := $(BUILD)/eq
SIGNOFF_DIR    := $(BUILD)/signoff
CHECKS_DIR     := $(SIGNOFF_DIR)/checks
STAMP_DIR      := $(BUILD)/stamps

SIGNOFF_CONFIG := signoff/$(DESIGN).toml
SIGNOFF_CORES  ?= 8
SIGNOFF_FLAGS  ?=
NETLIST        := $(SYN_DIR)/$(DESIGN).v
RTL_LIST       := $(SYN_DIR)/rtl.f
FLOW_SDC       := constraints/flow.sdc
SDC_FILES      := $(wildcard constraints/*.sdc)

# Tops of the benches at each engine count. Neither derivative's top is in
# the released design, and the five-engine one is made from the four-engine
# one in the build folder.
TOP_3          := trellis_detector
TOP_4          := trellis_detector_e4
TOP_5          := trellis_detector_e5
TOP_FILE_4     := rtl/trellis_detector_e4.sv
TOP_FILE_5     := $(BUILD)/derivative/trellis_detector_e5.sv
DERIVED_TOP_5  := $(TOP_FILE_5)

# Placed layout, read by the equivalence check and the early sign-off
PLACED_DEF     := $(PNR_DIR)/placed.def
PLACED_NETLIST := $(PNR_DIR)/placed.v

# Sources, include folders and defines of the design file
DESIGN_FIELDS   = python3 -c 'import json; d = json.load(open("$(DESIGN_FILE)")); \
                  [print(x) for x in d["files"]]; [print("+incdir+" + x) for x in d.get("inc") or []]; \
                  [print("+define+" + x) for x in d.get("defines") or []]'
RTL_FILES      := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))' 2>/dev/null)

include tools/tools.mk

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stamp holds the hash of a stage's inputs and settings. It is rewritten
# only when that hash changes, so a stage runs again for new content and
# never for a new file date. A missing input fails the stamp.
# $(call content_stamp,input files,settings)
define content_stamp
	@mkdir -p $(@D)
	@{ echo '$(strip $(2))'; sha256sum $(1); } | sha256sum > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; echo "$(@F): inputs changed"; fi
endef

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
.PHONY: synth trial

synth: $(NETLIST)

$(STAMP_DIR)/synth: FORCE
	$(call content_stamp,$(DESIGN_FILE) $(RTL_FILES) $(SDC_FILES) tools/synth.tcl,ENGINES=$(ENGINES) $(SYNTH_VERSION))

$(NETLIST): $(STAMP_DIR)/synth
	@mkdir -p $(SYN_DIR)
	$(DESIGN_FIELDS) > $(RTL_LIST)
	$(call SYNTH_DESIGN_RUN,$(RTL_LIST),$(FLOW_SDC),$(SYN_DIR)) > $(SYN_DIR)/synth.log 2>&1 \
	    || { grep -E 'ERROR|FAIL' $(SYN_DIR)/synth.log | head -20; rm -f $@; exit 1; }
	@grep -E '^SYNTH |FLOW-040' $(SYN_DIR)/synth.log

# Trial synthesis at every engine count, which decided ENGINES
TRIAL_COUNTS := 3 4 5

trial: $(foreach count,$(TRIAL_COUNTS),$(SYN_DIR)/trial_$(count)/$(DESIGN).v)
	@for count in $(TRIAL_COUNTS); do cat $(SYN_DIR)/trial_$$count/reports/units.txt; echo; done \
	    | tee $(SYN_DIR)/trial.txt

$(SYN_DIR)/trial_%/$(DESIGN).v: ENGINES = $*
$(SYN_DIR)/trial_%/$(DESIGN).v: $(STAMP_DIR)/trial_%
	@mkdir -p $(@D)
	$(DESIGN_FIELDS) > $(@D)/rtl.f
	$(call SYNTH_RUN,$(@D)/rtl.f,$(FLOW_SDC),$(@D)) > $(@D)/synth.log 2>&1 \
	    || { grep -E 'ERROR|FAIL' $(@D)/synth.log | head -20; rm -f $@; exit 1; }
	@grep -E '^SYNTH ' $(@D)/synth.log

.PRECIOUS: $(STAMP_DIR)/trial_%
$(STAMP_DIR)/trial_%: FORCE
	$(call content_stamp,design.json $(RTL_FILES) $(SDC_FILES) tools/synth.tcl,ENGINES=$* $(SYNTH_VERSION))

# Trial synthesis of the four-engine derivative at the flow's settings, and
# its outline by the floorplan's rule. No layout is made of it.
.PHONY: trial-e4

TRIAL_E4_TOP := trellis_detector_e4
TRIAL_E4_RTL := rtl/$(TRIAL_E4_TOP).sv
TRIAL_E4_DIR := $(SYN_DIR)/trial_e4
TRIAL_E4_V   := $(TRIAL_E4_DIR)/$(TRIAL_E4_TOP).v

# Release 1.0's stream pins stand this far apart on the south edge
TRIAL_E4_PIN_PITCH := 1.68

trial-e4: $(TRIAL_E4_DIR)/outline.txt
	@cat $(TRIAL_E4_DIR)/reports/units.txt $(TRIAL_E4_DIR)/reports/unit_slack.txt $<

$(STAMP_DIR)/trial-e4: FORCE
	$(call content_stamp,design.json $(RTL_FILES) $(TRIAL_E4_RTL) $(SDC_FILES) tools/synth.tcl tools/tools.mk,\
	    TOP=$(TRIAL_E4_TOP) ENGINES=4 $(SYNTH_VERSION))

$(TRIAL_E4_V): ENGINES = 4
$(TRIAL_E4_V): $(STAMP_DIR)/trial-e4
	@mkdir -p $(@D)
	{ $(DESIGN_FIELDS); echo $(TRIAL_E4_RTL); } > $(@D)/rtl.f
	$(call SYNTH_TOP_RUN,$(TRIAL_E4_TOP),$(@D)/rtl.f,$(FLOW_SDC),$(@D)) > $(@D)/synth.log 2>&1 \
	    || { grep -E 'ERROR|FAIL' $(@D)/synth.log | head -20; rm -f $@; exit 1; }
	@grep -E '^SYNTH ' $(@D)/synth.log

$(STAMP_DIR)/trial-e4-outline: $(TRIAL_E4_V) FORCE
	$(call content_stamp,$(TRIAL_E4_V) scripts/outline.tcl flow/setup.tcl flow/settings.tcl,\
	    PIN_PITCH=$(TRIAL_E4_PIN_PITCH) $(PNR_VERSION))

$(TRIAL_E4_DIR)/outline.txt: $(STAMP_DIR)/trial-e4-outline
	RESULTS_DIR=$(TRIAL_E4_DIR) NETLIST=$(TRIAL_E4_V) TOP=$(TRIAL_E4_TOP) ENGINES=4 \
	    PIN_PITCH=$(TRIAL_E4_PIN_PITCH) $(PNR_RUN) scripts/outline.tcl > $(TRIAL_E4_DIR)/outline.log 2>&1 \
	    || { tail -20 $(TRIAL_E4_DIR)/outline.log; exit 1; }
	sed -n '/^outline derivation/,$$p' $(TRIAL_E4_DIR)/outline.log > $@
	@grep -q '^stream pins' $@ || { echo "outline report incomplete"; exit 1; }

# ----------------------------------------------------------------------------
# Layout: floorplan, grid, scan, placement and later stages
# ----------------------------------------------------------------------------
-include flow/flow.mk
-include flow/backend.mk

# ----------------------------------------------------------------------------
# Equivalence of the last layout netlist with the RTL
# ----------------------------------------------------------------------------
.PHONY: equiv

equiv: $(EQ_DIR)/equiv.pass

$(STAMP_DIR)/equiv: $(PLACED_NETLIST) $(NETLIST) FORCE
	$(call content_stamp,$(PLACED_NETLIST) $(DESIGN_FILE) $(RTL_FILES) tools/equiv.py,ENGINES=$(ENGINES) $(EQUIV_VERSION))

$(EQ_DIR)/equiv.pass: $(STAMP_DIR)/equiv
	@mkdir -p $(EQ_DIR)
	$(call EQUIV_RUN,$(PLACED_NETLIST),$(RTL_LIST),$(SYN_DIR)/stages,$(EQ_DIR)) > $(EQ_DIR)/equiv.log 2>&1 \
	    || { grep -E 'Verdict|equiv:|diagnosis' $(EQ_DIR)/equiv.log | head -20; exit 1; }
	@grep -E 'Verdict' $(EQ_DIR)/equiv.log
	@touch $@

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
.PHONY: signoff signoff-quick early vt-mix

# Lock, design description, testbench, coverage and mutants, from the sources alone
signoff-quick:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(SIGNOFF_DIR)/quick

# Lock, design description and testbench alone. CI runs these for the
# derivative, whose coverage and mutants are those of the released RTL.
.PHONY: signoff-bench
signoff-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out $(SIGNOFF_DIR)/bench

# Constraints and taps on the placed layout
early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(SIGNOFF_DIR)/early

# Share of SLVT cells in the placed layout
vt-mix: $(PLACED_DEF)
	python3 scripts/vt_mix.py $(PLACED_DEF)

# Four-state reset check in the simulator, at ENGINES engines
.PHONY: four-state four-state-e4 four-state-e5
four-state: $(DERIVED_TOP_$(ENGINES))
	@case "$(ENGINES)" in 3|4|5) ;; *) echo "four-state: no top at $(ENGINES) engines"; exit 1 ;; esac
	OUT=$(BUILD)/four_state$(if $(filter-out 3,$(ENGINES)),_e$(ENGINES)) ENGINES=$(ENGINES) \
	    TOP=$(TOP_$(ENGINES)) TOP_FILE=$(TOP_FILE_$(ENGINES)) \
	    bash scripts/four_state.sh "$(call SIM_LIST_RUN,four_state_tb)"

four-state-e4 four-state-e5: four-state-e%:
	$(MAKE) --no-print-directory four-state ENGINES=$*

# The whole sign-off on the handed-over layout, then the project's own
# checks: scan shift through every chain of the final netlist, the
# four-state reset check, the Vt mix of the final layout, clock skew and
# insertion delay, the bank-to-stream paths with the channel use, the worst
# setup and hold paths, the add-compare-select loops and the utilization by
# stage. The change is judged against the released layout, whose cells,
# pins, outline and untouched masks it keeps. Each report is kept for the
# hand-off, and those of an earlier run are removed first.
CHECK_REPORTS := scan_shift.txt four_state.txt vt_mix.txt clock.rpt bank_to_stream.rpt paths.txt acs_loop.rpt \
                 utilization.txt

SIGNOFF_START := $(BASE_DEF)

signoff: $(HANDOFF_GDS) $(HANDOFF_DEF) $(NETLIST) $(SIGNOFF_START)
	rm -rf $(CHECKS_DIR) $(SIGNOFF_DIR)/full.log
	mkdir -p $(CHECKS_DIR)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) -D layout=$(HANDOFF_DIR) -D synth=$(NETLIST) \
	    $(if $(SIGNOFF_START),-D start=$(SIGNOFF_START)) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/full \
	    | tee $(SIGNOFF_DIR)/full.log
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(HANDOFF_V) SCAN_CHAINS=$(HANDOFF_CHAINS) \
	    | tee $(CHECKS_DIR)/scan_shift.txt
	$(MAKE) --no-print-directory four-state | tee $(CHECKS_DIR)/four_state.txt
	python3 scripts/vt_mix.py $(HANDOFF_DEF) | tee $(CHECKS_DIR)/vt_mix.txt
	$(MAKE) --no-print-directory clock-report CLOCK_REPORT=$(CHECKS_DIR)/clock.rpt
	$(MAKE) --no-print-directory route-channel-report CHANNEL_REPORT=$(CHECKS_DIR)/bank_to_stream.rpt
	$(MAKE) --no-print-directory path-report PATH_REPORT=$(CHECKS_DIR)/paths.txt
	$(MAKE) --no-print-directory acs-report ACS_REPORT=$(CHECKS_DIR)/acs_loop.rpt
	$(MAKE) --no-print-directory utilization-report UTILIZATION_REPORT=$(CHECKS_DIR)/utilization.txt

# Any target for the four-engine derivative, in its own build folder
e4-%:
	$(MAKE) --no-print-directory DESIGN=$(DERIVATIVE) $*

# ----------------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------------
.PHONY: scan-shift

SCAN_NETLIST ?= $(PLACED_NETLIST)
SCAN_CHAINS  ?= $(PNR_DIR)/scan_chains.tsv

scan-shift: $(SCAN_NETLIST)
	python3 scripts/scan_shift.py $(SCAN_NETLIST) $(SCAN_CHAINS) --top $(DESIGN) \
	    --simulator "$(call SIM_LIST_RUN,scan_shift_tb)" --work $(BUILD)/scan/run

# ----------------------------------------------------------------------------
# Testbench at an engine count
# ----------------------------------------------------------------------------
# Every run of the bench list of design.json at ENGINES engines, THREADS runs
# side by side
.PHONY: bench bench-e4 bench-e5

BENCH_DIR = $(BUILD)/bench_e$(ENGINES)

$(TOP_FILE_5): $(TOP_FILE_4)
	@mkdir -p $(@D)
	sed -e 's/trellis_detector_e4/trellis_detector_e5/g' -e 's/four-engine/five-engine/' \
	    -e 's/\.ENGINES (4)/.ENGINES (5)/' $< > $@.next
	@grep -q '^module trellis_detector_e5 ' $@.next && grep -q '\.ENGINES (5)' $@.next \
	    || { echo "$@: the four-engine top no longer has the expected module name and count"; rm -f $@.next; exit 1; }
	mv $@.next $@

bench: $(DERIVED_TOP_$(ENGINES))
	@case "$(ENGINES)" in 3|4|5) ;; *) echo "bench: no top at $(ENGINES) engines"; exit 1 ;; esac
	@mkdir -p $(BENCH_DIR)
	{ echo "-v $(WRAP_CELLS)"; echo models/fakeram7_64x256.sv; $(DESIGN_FIELDS); \
	  $(if $(TOP_FILE_$(ENGINES)),echo $(TOP_FILE_$(ENGINES));) echo "+define+DUT_MODULE=$(TOP_$(ENGINES))"; \
	  echo tb/trellis_detector_tb.sv; } > $(BENCH_DIR)/files.f
	bash scripts/bench_runs.sh "$(call SIM_BENCH_RUN,trellis_detector_tb)" $(BENCH_DIR)/files.f $(BENCH_DIR)/runs \
	    $(ENGINES) $(THREADS)

bench-e4 bench-e5: bench-e%:
	$(MAKE) --no-print-directory bench ENGINES=$*

# ----------------------------------------------------------------------------
# Wrap run of the testbench
# ----------------------------------------------------------------------------
# It stays out of the bench list of design.json, because the mutant check
# would repeat its minute of simulation for every mutant.
.PHONY: wrap

WRAP_DIR   := $(BUILD)/wrap
WRAP_CELLS := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

wrap:
	@mkdir -p $(WRAP_DIR)
	{ echo "-v $(WRAP_CELLS)"; echo models/fakeram7_64x256.sv; $(DESIGN_FIELDS); \
	  echo tb/trellis_detector_tb.sv; } > $(WRAP_DIR)/files.f
	$(call SIM_LIST_RUN,trellis_detector_tb) $(WRAP_DIR)/files.f +test=wrap > $(WRAP_DIR)/wrap.log 2>&1 \
	    || { tail -20 $(WRAP_DIR)/wrap.log; exit 1; }
	@grep -qx 'BENCH PASS' $(WRAP_DIR)/wrap.log || { tail -20 $(WRAP_DIR)/wrap.log; exit 1; }
	@grep -E '^\[wrap\] [0-9.]+ ns: (INDEX|sector count|wrap:)' $(WRAP_DIR)/wrap.log

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# Each step runs once. Once synthesis or placement fails, the steps that
# need their results are counted as failed without being run. The sign-off
# command's function checks take most of the time, in long serial builds of
# the bench, so the other groups run beside them, each in order and in
# folders of its own, and are counted at the end. A group prints a verdict
# for each of its steps and its own count.
CI_STEPS    := tool-check signoff-quick
CI_BLOCKING := tool-check synth place
CI_BESIDE   := e4-signoff-bench e4-layout-checks ci-bench ci-layout
CI_GROUPS   := ci-bench ci-layout
CI_BENCH    := wrap bench-e4 bench-e5 four-state-e4 four-state-e5
CI_LAYOUT   := synth place equiv early check-floorplan scan-shift vt-mix
CI_LOGS     := build/ci

# $(call CI_SEQUENCE,steps) runs the steps in order and counts them
define CI_SEQUENCE
passed=0; failed=0; blocked=""; \
for step in $(1); do \
    if [ -n "$$blocked" ]; then \
        echo "FAIL $$step (not run, $$blocked failed)"; failed=$$((failed + 1)); continue; \
    fi; \
    echo "---- $$step"; \
    if $(MAKE) --no-print-directory $$step; then \
        echo "PASS $$step"; passed=$$((passed + 1)); \
    else \
        echo "FAIL $$step"; failed=$$((failed + 1)); \
        case " $(CI_BLOCKING) " in *" $$step "*) blocked=$$step ;; esac; \
    fi; \
done
endef

.PHONY: ci-bench ci-layout
ci-bench:
	@$(call CI_SEQUENCE,$(CI_BENCH)); \
	echo "$@: $$passed passed, $$failed failed"; [ $$failed -eq 0 ]

ci-layout:
	@$(call CI_SEQUENCE,$(CI_LAYOUT)); \
	echo "$@: $$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# The derivative's flow to placement, its equivalence and early sign-off
.PHONY: layout-checks
layout-checks:
	$(MAKE) --no-print-directory place
	$(MAKE) --no-print-directory equiv
	$(MAKE) --no-print-directory early
	$(MAKE) --no-print-directory check-floorplan

.PHONY: ci
ci:
	@mkdir -p $(CI_LOGS); \
	for step in $(CI_BESIDE); do \
	    rm -f $(CI_LOGS)/$$step.status; \
	    ( $(MAKE) --no-print-directory $$step > $(CI_LOGS)/$$step.log 2>&1 && echo 0 > $(CI_LOGS)/$$step.status \
	      || echo $$? > $(CI_LOGS)/$$step.status ) & \
	done; \
	$(call CI_SEQUENCE,$(CI_STEPS)); \
	wait; \
	for step in $(CI_BESIDE); do \
	    echo "---- $$step (run beside the steps above)"; \
	    cat $(CI_LOGS)/$$step.log; \
	    status=$$(cat $(CI_LOGS)/$$step.status 2>/dev/null || echo none); \
	    case " $(CI_GROUPS) " in \
	        *" $$step "*) \
	            count=$$(sed -n "s/^$$step: \([0-9]*\) passed, \([0-9]*\) failed$$/\1 \2/p" $(CI_LOGS)/$$step.log \
	                     | tail -n 1); \
	            if [ -n "$$count" ]; then \
	                passed=$$((passed + $${count% *})); failed=$$((failed + $${count#* })); \
	            fi; \
	            if [ "$$status" != 0 ] && { [ -z "$$count" ] || [ "$${count#* }" = 0 ]; }; then \
	                echo "FAIL $$step (ended without a count of failed steps)"; failed=$$((failed + 1)); \
	            fi ;; \
	        *) \
	            if [ "$$status" = 0 ]; then \
	                echo "PASS $$step"; passed=$$((passed + 1)); \
	            else \
	                echo "FAIL $$step"; failed=$$((failed + 1)); \
	            fi ;; \
	    esac; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
