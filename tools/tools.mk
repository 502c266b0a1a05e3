# ============================================================================
# tools.mk : tool commands of the flow
# ============================================================================

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
SYNTH         := gatesyn
SYNTH_VERSION := $(shell $(SYNTH) --version 2>&1)

# $(call SYNTH_RUN,file list,sdc,output folder)
SYNTH_RUN      = $(SYNTH) tools/synth.tcl engines=$(ENGINES) files=$(1) sdc=$(2) out=$(3) threads=$(THREADS)

# $(call SYNTH_TOP_RUN,top,file list,sdc,output folder) : a derivative's top
# around the detector. Its constraints are read inside the detector, so a
# constraint that fails stops the run (--no-guess). OUT-012 only names the
# clock gates that the RTL instantiates, which stay under dont_use.
SYNTH_TOP_RUN  = $(SYNTH) --no-guess --allow OUT-012 tools/synth.tcl top=$(1) engines=$(ENGINES) files=$(2) \
                 sdc=$(3) out=$(4) threads=$(THREADS)

# $(call SYNTH_DESIGN_RUN,file list,sdc,output folder) : the released top or
# the derivative that DESIGN names
SYNTH_DESIGN_RUN = $(if $(filter trellis_detector,$(DESIGN)),$(call SYNTH_RUN,$(1),$(2),$(3)),\
                   $(call SYNTH_TOP_RUN,$(DESIGN),$(1),$(2),$(3)))

# ----------------------------------------------------------------------------
# Place and route (OpenROAD commands and scripts)
# ----------------------------------------------------------------------------
PNR           := laypnr
PNR_VERSION   := $(shell $(PNR) --version 2>&1)

# $(PNR_RUN) script.tcl
PNR_RUN        = $(PNR) -no_init -no_splash -exit -threads $(THREADS)

# Router commands that a change on spare cells needs beyond OpenROAD's
PNR_CHANGE_HOOKS := tools/change_hooks.tcl

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
SIM           := poppy
SIM_VERSION   := $(shell $(SIM) --version 2>&1)

# $(SIM_RUN) -f files.f --top bench +plusargs
SIM_RUN        = $(SIM) sim --threads 1

# $(call SIM_LIST_RUN,top) files.f : a bench top and a file list given last
SIM_LIST_RUN   = $(SIM_RUN) --top $(1) -f

# $(call SIM_BENCH_RUN,top) files.f +plusargs : one of several runs side by
# side, each held to one thread while it builds as well
SIM_BENCH_RUN  = $(SIM_RUN) --build-threads 1 --top $(1) -f

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
EQCHECK         := eqcheck
EQCHECK_VERSION := $(shell $(EQCHECK) --version 2>&1)

# The reference comes from synthesis, so both versions matter
EQUIV_VERSION    = $(EQCHECK_VERSION) $(SYNTH_VERSION)

# $(call EQUIV_RUN,netlist,file list,synthesis stages,work folder)
EQUIV_RUN        = python3 tools/equiv.py --netlist $(1) --files $(2) --hints $(3) --work $(4) \
                   --top $(DESIGN) --engines $(ENGINES) --threads $(THREADS) --wall 1800

TOOL_VERSIONS  = $(SYNTH_VERSION) $(PNR_VERSION) $(SIM_VERSION) $(EQCHECK_VERSION)

# ----------------------------------------------------------------------------
# Presence of the tools
# ----------------------------------------------------------------------------
.PHONY: tool-check
tool-check:
	@for tool in $(SYNTH) $(PNR) $(SIM) $(EQCHECK); do \
	    command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@printf '%s\n' '$(SYNTH_VERSION)' '$(PNR_VERSION)' '$(SIM_VERSION)' '$(EQCHECK_VERSION)'
