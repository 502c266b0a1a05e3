# ============================================================================
# backend.mk : clock tree, routing, layout stream and hand-off views
# ============================================================================

ROUTE_DIR      := $(BUILD)/pnr_route
VIEWS_DIR      := $(BUILD)/views
PLACED_DB      ?= $(PNR_DIR)/6_place_detail.odb
KLAYOUT        ?= klayout

ROUTE_SCRIPTS  := flow/setup.tcl flow/settings.tcl flow/backend_settings.tcl
ROUTE_ENV       = DESIGN=$(DESIGN) RESULTS_DIR=$(ROUTE_DIR) PLACED_DB=$(PLACED_DB) SDC=$(FLOW_SDC)

FINAL_DB       := $(ROUTE_DIR)/final.odb
FINAL_DEF      := $(ROUTE_DIR)/final.def
FINAL_NETLIST  := $(ROUTE_DIR)/final.v
FINAL_GDS      := $(ROUTE_DIR)/final.gds

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
# As in the placement stages, each reads the database of the one before and
# runs again only when its inputs change.
# $(call route_stage,database,script,inputs)
define route_stage
$(STAMP_DIR)/route_$(1): $(3) FORCE
	$$(call content_stamp,$(3) $(ROUTE_SCRIPTS) flow/$(2).tcl,THREADS=$$(THREADS) $$(PNR_VERSION))

$(ROUTE_DIR)/$(1).odb: $(STAMP_DIR)/route_$(1)
	@mkdir -p $(ROUTE_DIR)
	@start=$$$$(date +%s); \
	$$(ROUTE_ENV) $$(PNR_RUN) flow/$(2).tcl > $(ROUTE_DIR)/$(1).log 2>&1 \
	    || { tail -20 $(ROUTE_DIR)/$(1).log; exit 1; }; \
	echo "$(1): $$$$(( $$$$(date +%s) - start )) s" | tee -a $(ROUTE_DIR)/runtimes.txt
endef

$(eval $(call route_stage,7_cts,cts,$(PLACED_DB) $(SDC_FILES)))
$(eval $(call route_stage,8_route_global,route_global,$(ROUTE_DIR)/7_cts.odb $(SDC_FILES)))
$(eval $(call route_stage,9_route_detail,route_detail,$(ROUTE_DIR)/8_route_global.odb $(SDC_FILES)))
$(eval $(call route_stage,final,finish,$(ROUTE_DIR)/9_route_detail.odb $(SDC_FILES)))

$(FINAL_DEF) $(FINAL_NETLIST): $(FINAL_DB)

# ----------------------------------------------------------------------------
# Layout stream
# ----------------------------------------------------------------------------
# The stream is written beside the DEF, whose folder the LEF paths count from
# $(call stream_gds,folder)
define stream_gds
	cd $(1) && DESIGN=$(DESIGN) DEF=final.def GDS=final.gds PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(KLAYOUT) -zz -r $(CURDIR)/flow/gds.py > gds.log 2>&1 \
	    || { tail -20 gds.log; rm -f final.gds; exit 1; }
	@grep -E '^gds:' $(1)/gds.log
endef

# The DEF is written by the database's recipe and has none of its own, so
# make keeps its old date: the stream waits on the database as well
$(FINAL_GDS): $(FINAL_DB) $(FINAL_DEF) flow/gds.py
	$(call stream_gds,$(ROUTE_DIR))

# ----------------------------------------------------------------------------
# Timing repair on the routed layout
# ----------------------------------------------------------------------------
# Its layout files sit in a folder of their own, which sign-off can be
# pointed at in place of the routed layout's
ECO_DIR := $(ROUTE_DIR)/eco

$(ECO_DIR)/final.odb: $(FINAL_DB) flow/eco.tcl $(ROUTE_SCRIPTS) $(SDC_FILES)
	@mkdir -p $(ECO_DIR)
	@start=$$(date +%s); \
	$(ROUTE_ENV) ECO_DIR=$(ECO_DIR) $(PNR_RUN) flow/eco.tcl > $(ECO_DIR)/eco.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/eco.log; exit 1; }; \
	echo "eco: $$(( $$(date +%s) - start )) s" | tee -a $(ROUTE_DIR)/runtimes.txt

$(ECO_DIR)/final.def $(ECO_DIR)/final.v: $(ECO_DIR)/final.odb

$(ECO_DIR)/final.gds: $(ECO_DIR)/final.odb $(ECO_DIR)/final.def flow/gds.py
	$(call stream_gds,$(ECO_DIR))

# ----------------------------------------------------------------------------
# Release 1.0, rebuilt from its commit
# ----------------------------------------------------------------------------
# The release's own flow rebuilds its routed and repaired layout in a folder
# of its own, at the thread count of its release run, which gives the same
# layout byte for byte
RELEASE_COMMIT  := ffd721c
RELEASE_THREADS := 8
RELEASE_DIR     := $(BUILD)/release_1.0
RELEASE_SOURCE  := $(RELEASE_DIR)/source
RELEASE_BUILD   := $(RELEASE_SOURCE)/build
RELEASE_DB      := $(RELEASE_BUILD)/pnr_route/eco/final.odb
RELEASE_DEF     := $(RELEASE_BUILD)/pnr_route/eco/final.def
RELEASE_CHAINS  := $(RELEASE_BUILD)/pnr/scan_chains.tsv

$(RELEASE_SOURCE)/Makefile:
	rm -rf $(RELEASE_SOURCE)
	mkdir -p $(RELEASE_SOURCE)
	git archive $(RELEASE_COMMIT) | tar -x -C $(RELEASE_SOURCE)

$(RELEASE_DB) $(RELEASE_DEF) $(RELEASE_CHAINS) &: $(RELEASE_SOURCE)/Makefile FORCE
	$(MAKE) --no-print-directory -C $(RELEASE_SOURCE) eco THREADS=$(RELEASE_THREADS)

.PHONY: release-1.0
release-1.0: $(RELEASE_DB)

# ----------------------------------------------------------------------------
# Release 1.1, rebuilt from its commit
# ----------------------------------------------------------------------------
# Its own flow changes the rebuilt release 1.0, which it finds through a link
# to this build's copy, so that release 1.0 is built once
RELEASE11_COMMIT := fff06aa
RELEASE11_DIR    := $(BUILD)/release_1.1
RELEASE11_SOURCE := $(RELEASE11_DIR)/source
RELEASE11_BUILD  := $(RELEASE11_SOURCE)/build
RELEASE11_LAYOUT := $(RELEASE11_BUILD)/pnr_change
RELEASE11_DB     := $(RELEASE11_LAYOUT)/final.odb
RELEASE11_DEF    := $(RELEASE11_LAYOUT)/final.def
RELEASE11_GDS    := $(RELEASE11_LAYOUT)/final.gds
RELEASE11_CHAINS := $(RELEASE11_LAYOUT)/scan_chains.tsv

$(RELEASE11_SOURCE)/Makefile:
	rm -rf $(RELEASE11_SOURCE)
	mkdir -p $(RELEASE11_BUILD)
	git archive $(RELEASE11_COMMIT) | tar -x -C $(RELEASE11_SOURCE)
	ln -s $(abspath $(RELEASE_DIR)) $(RELEASE11_BUILD)/release_1.0

$(RELEASE11_DB) $(RELEASE11_DEF) $(RELEASE11_GDS) $(RELEASE11_CHAINS) &: $(RELEASE11_SOURCE)/Makefile $(RELEASE_DB) FORCE
	$(MAKE) --no-print-directory -C $(RELEASE11_SOURCE) change THREADS=$(RELEASE_THREADS)

.PHONY: release-1.1
release-1.1: $(RELEASE11_GDS)

# ----------------------------------------------------------------------------
# Release 1.2, rebuilt from its commit
# ----------------------------------------------------------------------------
# Its own flow changes the rebuilt release 1.1 in metal alone, and finds both
# earlier releases through links to this build's copies
RELEASE12_COMMIT := df936a9
RELEASE12_DIR    := $(BUILD)/release_1.2
RELEASE12_SOURCE := $(RELEASE12_DIR)/source
RELEASE12_BUILD  := $(RELEASE12_SOURCE)/build
RELEASE12_LAYOUT := $(RELEASE12_BUILD)/pnr_metal
RELEASE12_DB     := $(RELEASE12_LAYOUT)/final.odb
RELEASE12_DEF    := $(RELEASE12_LAYOUT)/final.def
RELEASE12_GDS    := $(RELEASE12_LAYOUT)/final.gds

$(RELEASE12_SOURCE)/Makefile:
	rm -rf $(RELEASE12_SOURCE)
	mkdir -p $(RELEASE12_BUILD)
	git archive $(RELEASE12_COMMIT) | tar -x -C $(RELEASE12_SOURCE)
	ln -s $(abspath $(RELEASE_DIR)) $(RELEASE12_BUILD)/release_1.0
	ln -s $(abspath $(RELEASE11_DIR)) $(RELEASE12_BUILD)/release_1.1

$(RELEASE12_DB) $(RELEASE12_DEF) $(RELEASE12_GDS) &: $(RELEASE12_SOURCE)/Makefile $(RELEASE11_DB) FORCE
	$(MAKE) --no-print-directory -C $(RELEASE12_SOURCE) metal-change THREADS=$(RELEASE_THREADS)

.PHONY: release-1.2
release-1.2: $(RELEASE12_GDS)

# ----------------------------------------------------------------------------
# Released layout of the change in metal
# ----------------------------------------------------------------------------
# Release 1.3 for the detector and e4-1.1 for the derivative, each rebuilt by
# its commit's own flow at the thread count of its release run
ifeq ($(DESIGN),trellis_detector)
BASE_NAME    := release_1.3
BASE_COMMIT  := bbe013c
BASE_TARGET  := eco
BASE_RESULTS := build
else
BASE_NAME    := release_e4-1.1
BASE_COMMIT  := 29dd6ed
BASE_TARGET  := e4-eco
BASE_RESULTS := build/e4
endif
BASE_SOURCE  := build/$(BASE_NAME)/source
BASE_LAYOUT  := $(BASE_SOURCE)/$(BASE_RESULTS)/pnr_route/eco
BASE_DB      := $(BASE_LAYOUT)/final.odb
BASE_DEF     := $(BASE_LAYOUT)/final.def
BASE_GDS     := $(BASE_LAYOUT)/final.gds
BASE_CHAINS  := $(BASE_SOURCE)/$(BASE_RESULTS)/pnr/scan_chains.tsv
BASE_PDN_DB  := $(BASE_SOURCE)/$(BASE_RESULTS)/pnr/3_pdn.odb
BASE_GRT_DB  := $(BASE_SOURCE)/$(BASE_RESULTS)/pnr_route/8_route_global.odb

$(BASE_SOURCE)/Makefile:
	rm -rf $(BASE_SOURCE)
	mkdir -p $(BASE_SOURCE)/build
	git archive $(BASE_COMMIT) | tar -x -C $(BASE_SOURCE)

$(BASE_DB) $(BASE_DEF) $(BASE_GDS) $(BASE_CHAINS) $(BASE_PDN_DB) $(BASE_GRT_DB) &: $(BASE_SOURCE)/Makefile FORCE
	$(MAKE) --no-print-directory -C $(BASE_SOURCE) $(BASE_TARGET) THREADS=$(RELEASE_THREADS)

.PHONY: release-base release-1.3 release-e4-1.1
release-base: $(BASE_GDS)

release-1.3:
	$(MAKE) --no-print-directory DESIGN=trellis_detector release-base

release-e4-1.1:
	$(MAKE) --no-print-directory DESIGN=$(DERIVATIVE) release-base

# ----------------------------------------------------------------------------
# Change in metal alone
# ----------------------------------------------------------------------------
# The patch rewires spare cells of the released layout. Every cell stays as
# it is, only the changed nets are routed again, and every other net gets
# its released wires back. Nothing is repaired, so the stage times the
# result in the functional mode, and sign-off in both.
CHANGE_DIR     := $(BUILD)/pnr_spare
CHANGE_PATCH   := flow/spare_patch_$(DESIGN).txt
CHANGE_SCRIPTS := flow/spare_change.tcl flow/spare_finish.tcl scripts/keep_wires.py $(CHANGE_PATCH) \
                  $(ROUTE_SCRIPTS) $(PNR_CHANGE_HOOKS)
CHANGE_ENV      = DESIGN=$(DESIGN) RESULTS_DIR=$(CHANGE_DIR) SDC=$(FLOW_SDC) CHANGE_DIR=$(CHANGE_DIR) \
                  CHANGE_HOOKS=$(PNR_CHANGE_HOOKS)

$(STAMP_DIR)/spare_change: $(BASE_DB) $(BASE_DEF) FORCE
	$(call content_stamp,$(BASE_DB) $(BASE_DEF) $(CHANGE_SCRIPTS) $(SDC_FILES),THREADS=$(THREADS) $(PNR_VERSION))

$(CHANGE_DIR)/final.odb: $(STAMP_DIR)/spare_change
	@mkdir -p $(CHANGE_DIR)
	@start=$$(date +%s); \
	$(CHANGE_ENV) START_DB=$(BASE_DB) CHANGE_PATCH=$(CHANGE_PATCH) $(PNR_RUN) flow/spare_change.tcl \
	    > $(CHANGE_DIR)/change.log 2>&1 || { tail -20 $(CHANGE_DIR)/change.log; exit 1; }; \
	python3 scripts/keep_wires.py $(BASE_DEF) $(CHANGE_DIR)/routed.def $(CHANGE_DIR)/changed_nets.txt \
	    $(CHANGE_DIR)/final.def > $(CHANGE_DIR)/keep_wires.log 2>&1 || { cat $(CHANGE_DIR)/keep_wires.log; exit 1; }; \
	cat $(CHANGE_DIR)/keep_wires.log; \
	$(CHANGE_ENV) $(PNR_RUN) flow/spare_finish.tcl > $(CHANGE_DIR)/finish.log 2>&1 \
	    || { tail -20 $(CHANGE_DIR)/finish.log; exit 1; }; \
	echo "spare change: $$(( $$(date +%s) - start )) s" | tee -a $(CHANGE_DIR)/runtimes.txt

$(CHANGE_DIR)/final.def $(CHANGE_DIR)/final.v: $(CHANGE_DIR)/final.odb

$(CHANGE_DIR)/final.gds: $(CHANGE_DIR)/final.odb $(CHANGE_DIR)/final.def flow/gds.py
	$(call stream_gds,$(CHANGE_DIR))

.PHONY: spare-change
spare-change: $(CHANGE_DIR)/final.gds

# The layout handed over is the change on the released layout, whose scan
# chains it keeps
HANDOFF_DIR    := $(CHANGE_DIR)
HANDOFF_CHAINS := $(BASE_CHAINS)
HANDOFF_DB     := $(HANDOFF_DIR)/final.odb
HANDOFF_DEF    := $(HANDOFF_DIR)/final.def
HANDOFF_GDS    := $(HANDOFF_DIR)/final.gds
HANDOFF_V      := $(HANDOFF_DIR)/final.v

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# Each view is written in a session of its own, since one corner's libraries
# or one mode's constraints must be all that the timer holds. The SS session
# extracts the SPEF that the others read, and writes the corner-free views.
VIEW_LOG_DIR := $(BUILD)/views_logs
VIEW_SCRIPTS := flow/views.tcl flow/parasitics.tcl $(ROUTE_SCRIPTS)
VIEW_INPUTS  := $(HANDOFF_DB) $(VIEW_SCRIPTS) $(SDC_FILES)

SS_VIEWS     := $(VIEWS_DIR)/$(DESIGN)_ss.lib $(VIEWS_DIR)/$(DESIGN).spef $(VIEWS_DIR)/$(DESIGN).lef \
                $(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN)_pins.csv
VIEW_FILES   := $(SS_VIEWS) $(VIEWS_DIR)/$(DESIGN)_ff.lib \
                $(VIEWS_DIR)/$(DESIGN)_func.sdc $(VIEWS_DIR)/$(DESIGN)_shift.sdc \
                $(VIEWS_DIR)/$(DESIGN).gds $(VIEWS_DIR)/$(DESIGN).def $(VIEWS_DIR)/$(DESIGN)_chains.tsv

# $(call write_view,view)
define write_view
	@mkdir -p $(VIEWS_DIR) $(VIEW_LOG_DIR)
	$(ROUTE_ENV) VIEWS_DIR=$(VIEWS_DIR) VIEW=$(1) FINAL_DB=$(HANDOFF_DB) \
	    $(PNR_RUN) flow/views.tcl > $(VIEW_LOG_DIR)/$(1).log 2>&1 \
	    || { tail -20 $(VIEW_LOG_DIR)/$(1).log; exit 1; }
endef

$(SS_VIEWS) &: $(VIEW_INPUTS)
	$(call write_view,ss)

$(VIEWS_DIR)/$(DESIGN)_ff.lib: $(VIEWS_DIR)/$(DESIGN).spef $(VIEW_INPUTS)
	$(call write_view,ff)

$(VIEWS_DIR)/$(DESIGN)_%.sdc: $(VIEWS_DIR)/$(DESIGN).spef $(VIEW_INPUTS)
	$(call write_view,$*)

$(VIEWS_DIR)/$(DESIGN).gds: $(HANDOFF_GDS)
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/$(DESIGN).def: $(HANDOFF_DEF)
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# Scan chains in shift order, as stitched after placement
$(VIEWS_DIR)/$(DESIGN)_chains.tsv: $(HANDOFF_CHAINS)
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# The abstract must leave M8 and M9 to the chip and offer the M7 straps as
# its supply pins
$(VIEW_LOG_DIR)/abstract.txt: $(VIEWS_DIR)/$(DESIGN).lef scripts/check_lef.py
	python3 scripts/check_lef.py $< > $@.next || { cat $@.next; rm -f $@.next; exit 1; }
	mv $@.next $@
	@cat $@

# The abstract must equal the released layout's in size, pins and
# obstructions, so that a chip built with that release takes it unchanged
BASE_VIEWS  := $(BASE_RESULTS)/views/$(DESIGN).lef $(BASE_RESULTS)/views/$(DESIGN)_ss.lib \
               $(BASE_RESULTS)/views/$(DESIGN)_ff.lib $(BASE_RESULTS)/views/$(DESIGN)_func.sdc
BASE_LEF    := $(BASE_SOURCE)/$(BASE_RESULTS)/views/$(DESIGN).lef
BASE_MODELS := $(addprefix $(BASE_SOURCE)/,$(filter %.lib %.sdc,$(BASE_VIEWS)))

$(BASE_LEF) $(BASE_MODELS) &: $(BASE_DB)
	$(MAKE) --no-print-directory -C $(BASE_SOURCE) DESIGN=$(DESIGN) $(BASE_VIEWS) THREADS=$(RELEASE_THREADS)

$(VIEW_LOG_DIR)/abstract_change.txt: $(BASE_LEF) $(VIEWS_DIR)/$(DESIGN).lef scripts/compare_lef.py
	@mkdir -p $(VIEW_LOG_DIR)
	python3 scripts/compare_lef.py $(BASE_LEF) $(VIEWS_DIR)/$(DESIGN).lef > $@.next \
	    || { cat $@.next; rm -f $@.next; exit 1; }
	mv $@.next $@
	@cat $@

# ----------------------------------------------------------------------------
# Reports for the hand-off
# ----------------------------------------------------------------------------
# Gathered from the last make signoff, which must have run on the layout
# that the views come from, with the released layout's port arcs beside the
# new ones.
# The list of reports is set in the Makefile after this file is read.
HANDOFF_REPORTS := $(VIEWS_DIR)/reports
SIGNOFF_REPORTS  = $(SIGNOFF_DIR)/full/report.json $(SIGNOFF_DIR)/full.log \
                   $(addprefix $(CHECKS_DIR)/,$(CHECK_REPORTS))

.PHONY: handoff
handoff: views $(BASE_MODELS) $(VIEW_LOG_DIR)/abstract_change.txt
	@rm -rf $(HANDOFF_REPORTS)
	@mkdir -p $(HANDOFF_REPORTS)
	@for report in $(SIGNOFF_REPORTS); do \
	    if [ ! -s $$report ]; then echo "handoff: missing $$report, run make signoff first"; exit 1; fi; \
	    if [ $$report -ot $(HANDOFF_DB) ]; then echo "handoff: $$report is older than the layout"; exit 1; fi; \
	done
	@grep -q '^SIGNOFF ' $(SIGNOFF_DIR)/full.log || { echo "handoff: no verdict in $(SIGNOFF_DIR)/full.log"; exit 1; }
	cp $(SIGNOFF_DIR)/full/report.json $(HANDOFF_REPORTS)/signoff_report.json
	grep -E '^(signoff |PASS|FAIL|OPEN|N/A|SIGNOFF|figures:| )' $(SIGNOFF_DIR)/full.log > $(HANDOFF_REPORTS)/signoff_summary.txt
	cp $(filter $(CHECKS_DIR)/%,$(SIGNOFF_REPORTS)) $(HANDOFF_REPORTS)/
	cp $(VIEW_LOG_DIR)/abstract.txt $(HANDOFF_REPORTS)/abstract.txt
	python3 scripts/liberty_arcs.py $(VIEWS_DIR)/$(DESIGN)_ss.lib $(VIEWS_DIR)/$(DESIGN)_ff.lib \
	    --config $(SIGNOFF_CONFIG) --sdc $(VIEWS_DIR)/$(DESIGN)_func.sdc > $(HANDOFF_REPORTS)/liberty_arcs.txt \
	    || { cat $(HANDOFF_REPORTS)/liberty_arcs.txt; exit 1; }
	cp $(VIEW_LOG_DIR)/abstract_change.txt $(HANDOFF_REPORTS)/abstract_change.txt
	python3 scripts/liberty_arcs.py $(filter %.lib,$(BASE_MODELS)) --sdc $(filter %.sdc,$(BASE_MODELS)) \
	    > $(HANDOFF_REPORTS)/liberty_arcs_$(BASE_NAME).txt || { cat $(HANDOFF_REPORTS)/liberty_arcs_$(BASE_NAME).txt; exit 1; }
	@tail -1 $(HANDOFF_REPORTS)/signoff_summary.txt
	@ls $(HANDOFF_REPORTS)

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
.PHONY: cts route-global route final gds eco views route-picture clock-report route-channel-report

cts: $(ROUTE_DIR)/7_cts.odb

route-global: $(ROUTE_DIR)/8_route_global.channel.rpt

# Channel use and bank-to-stream paths at global route, the paths on
# placement estimates. The built tree times the SRAM clock taps.
$(ROUTE_DIR)/8_route_global.channel.rpt: $(ROUTE_DIR)/8_route_global.odb scripts/report_channel.tcl
	$(ROUTE_ENV) DATABASE=$< REPORT=$@ CLOCK_TREE_BUILT=1 $(PNR_RUN) scripts/report_channel.tcl \
	    > $(ROUTE_DIR)/8_route_global.channel.log 2>&1 \
	    || { tail -20 $(ROUTE_DIR)/8_route_global.channel.log; rm -f $@; exit 1; }
	@cat $@

route: $(ROUTE_DIR)/9_route_detail.odb

final: $(FINAL_DEF) $(FINAL_NETLIST)

gds: $(FINAL_GDS)

eco: $(ECO_DIR)/final.gds

views: $(VIEW_FILES) $(VIEW_LOG_DIR)/abstract.txt $(VIEW_LOG_DIR)/abstract_change.txt

# Layout picture of the routed design; the place-and-route tool draws none
ROUTE_PICTURE := $(dir $(HANDOFF_DEF))routed.png

route-picture: $(ROUTE_PICTURE)

$(ROUTE_PICTURE): $(HANDOFF_DEF) flow/picture.tcl
	DEF=$(HANDOFF_DEF) IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -exit -no_init -no_splash flow/picture.tcl > $(@D)/picture.log 2>&1 \
	    || { tail -5 $(@D)/picture.log; exit 1; }

# Skew, insertion delay and SRAM clock advance of a database with its tree
CLOCK_DB     ?= $(HANDOFF_DB)
CLOCK_REPORT ?= $(ROUTE_DIR)/clock.rpt

clock-report: $(CLOCK_DB)
	@mkdir -p $(dir $(CLOCK_REPORT))
	$(ROUTE_ENV) DATABASE=$(CLOCK_DB) REPORT=$(CLOCK_REPORT) \
	    $(PNR_RUN) scripts/report_clock.tcl > $(CLOCK_REPORT:.rpt=.log) 2>&1 \
	    || { tail -20 $(CLOCK_REPORT:.rpt=.log); exit 1; }
	@cat $(CLOCK_REPORT)

# Worst setup paths at SS and hold paths at FF of the handed-over layout in
# the functional mode, on extracted wires
PATH_REPORT ?= $(ROUTE_DIR)/paths.txt
PATH_WORK   := $(BUILD)/paths

.PHONY: path-report
path-report: $(HANDOFF_DB)
	@mkdir -p $(PATH_WORK) $(dir $(PATH_REPORT))
	@rm -f $(PATH_WORK)/paths.rpt
	$(ROUTE_ENV) DATABASE=$(HANDOFF_DB) SDC=constraints/func.sdc SPEF=$(PATH_WORK)/final.spef \
	    REPORT=$(PATH_WORK)/paths.rpt $(PNR_RUN) scripts/report_paths.tcl > $(PATH_WORK)/paths.log 2>&1 \
	    || { tail -20 $(PATH_WORK)/paths.log; exit 1; }
	python3 scripts/path_table.py $(PATH_WORK)/paths.rpt $(if $(filter $(DERIVATIVE),$(DESIGN)),--prefix u_detector.) \
	    > $(PATH_REPORT) || { cat $(PATH_REPORT); exit 1; }
	@cat $(PATH_REPORT)

# Bank-to-stream paths of the handed-over layout at SS in the functional
# mode, with parasitics extracted as for the hand-off SPEF, followed by the
# channel use of the released layout's global-route stage
CHANNEL_REPORT ?= $(ROUTE_DIR)/channel.rpt
CHANNEL_WORK   := $(BUILD)/bank_to_stream

CHANNEL_GRT_DB ?= $(BASE_GRT_DB)

route-channel-report: $(HANDOFF_DB) $(CHANNEL_GRT_DB)
	@mkdir -p $(CHANNEL_WORK) $(dir $(CHANNEL_REPORT))
	@rm -f $(CHANNEL_REPORT) $(CHANNEL_WORK)/*.rpt
	$(ROUTE_ENV) DATABASE=$(HANDOFF_DB) SDC=constraints/func.sdc PARASITICS=extracted CLOCK_TREE_BUILT=1 \
	    SECTIONS=paths SPEF=$(CHANNEL_WORK)/final.spef REPORT=$(CHANNEL_WORK)/paths.rpt \
	    $(PNR_RUN) scripts/report_channel.tcl > $(CHANNEL_WORK)/paths.log 2>&1 \
	    || { tail -20 $(CHANNEL_WORK)/paths.log; exit 1; }
	$(ROUTE_ENV) DATABASE=$(CHANNEL_GRT_DB) SECTIONS=usage REPORT=$(CHANNEL_WORK)/usage.rpt \
	    $(PNR_RUN) scripts/report_channel.tcl > $(CHANNEL_WORK)/usage.log 2>&1 \
	    || { tail -20 $(CHANNEL_WORK)/usage.log; exit 1; }
	{ cat $(CHANNEL_WORK)/paths.rpt; echo; cat $(CHANNEL_WORK)/usage.rpt; } > $(CHANNEL_REPORT)
	@cat $(CHANNEL_REPORT)

# Add-compare-select loops of every engine at SS in the functional mode, on
# extracted wires
ACS_REPORT ?= $(ROUTE_DIR)/acs_loop.rpt
ACS_WORK   := $(BUILD)/acs_loop

.PHONY: acs-report
acs-report: $(HANDOFF_DB)
	@mkdir -p $(ACS_WORK) $(dir $(ACS_REPORT))
	@rm -f $(ACS_REPORT)
	$(ROUTE_ENV) DATABASE=$(HANDOFF_DB) SDC=constraints/func.sdc SPEF=$(ACS_WORK)/final.spef \
	    REPORT=$(ACS_REPORT) $(PNR_RUN) scripts/report_acs.tcl > $(ACS_WORK)/acs.log 2>&1 \
	    || { tail -20 $(ACS_WORK)/acs.log; exit 1; }
	@cat $(ACS_REPORT)

# Core utilization at the released layout's floorplan and on the
# handed-over layout
UTILIZATION_REPORT ?= $(ROUTE_DIR)/utilization.txt
UTILIZATION_WORK   := $(BUILD)/utilization

.PHONY: utilization-report
utilization-report: $(BASE_PDN_DB) $(HANDOFF_DB)
	@mkdir -p $(UTILIZATION_WORK) $(dir $(UTILIZATION_REPORT))
	@rm -f $(UTILIZATION_REPORT) $(UTILIZATION_WORK)/*.txt
	$(ROUTE_ENV) DATABASE=$(BASE_PDN_DB) STAGE=floorplan REPORT=$(UTILIZATION_WORK)/floorplan.txt \
	    $(PNR_RUN) scripts/report_utilization.tcl > $(UTILIZATION_WORK)/floorplan.log 2>&1 \
	    || { tail -20 $(UTILIZATION_WORK)/floorplan.log; exit 1; }
	$(ROUTE_ENV) DATABASE=$(HANDOFF_DB) STAGE=routed REPORT=$(UTILIZATION_WORK)/routed.txt \
	    $(PNR_RUN) scripts/report_utilization.tcl > $(UTILIZATION_WORK)/routed.log 2>&1 \
	    || { tail -20 $(UTILIZATION_WORK)/routed.log; exit 1; }
	{ cat $(UTILIZATION_WORK)/floorplan.txt; echo; cat $(UTILIZATION_WORK)/routed.txt; } > $(UTILIZATION_REPORT)
	@cat $(UTILIZATION_REPORT)
