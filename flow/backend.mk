# ============================================================================
# backend.mk : clock tree, routing, layout stream and hand-off views
# ============================================================================

ROUTE_DIR      := $(BUILD)/pnr_route
VIEWS_DIR      := $(BUILD)/views
PLACED_DB      ?= $(PNR_DIR)/6_place_detail.odb
KLAYOUT        ?= klayout

ROUTE_SCRIPTS  := flow/setup.tcl flow/settings.tcl flow/backend_settings.tcl
ROUTE_ENV       = RESULTS_DIR=$(ROUTE_DIR) PLACED_DB=$(PLACED_DB) SDC=$(FLOW_SDC)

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
	cd $(1) && DEF=final.def GDS=final.gds PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(KLAYOUT) -zz -r $(CURDIR)/flow/gds.py > gds.log 2>&1 \
	    || { tail -20 gds.log; rm -f final.gds; exit 1; }
	@grep -E '^gds:' $(1)/gds.log
endef

$(FINAL_GDS): $(FINAL_DEF) flow/gds.py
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

$(ECO_DIR)/final.gds: $(ECO_DIR)/final.def flow/gds.py
	$(call stream_gds,$(ECO_DIR))

# The layout handed over is the repaired one
HANDOFF_DB     := $(ECO_DIR)/final.odb
HANDOFF_DEF    := $(ECO_DIR)/final.def
HANDOFF_GDS    := $(ECO_DIR)/final.gds

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# Each corner's timing view is written in a session of its own
VIEW_FILES := $(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN)_ss.lib $(VIEWS_DIR)/$(DESIGN)_ff.lib \
              $(VIEWS_DIR)/$(DESIGN).spef $(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN).sdc \
              $(VIEWS_DIR)/$(DESIGN).gds $(VIEWS_DIR)/$(DESIGN).def

$(VIEWS_DIR)/$(DESIGN)_%.lib: $(HANDOFF_DB) flow/views.tcl $(ROUTE_SCRIPTS) $(SDC_FILES)
	@mkdir -p $(VIEWS_DIR)
	$(ROUTE_ENV) VIEWS_DIR=$(VIEWS_DIR) VIEW_CORNER=$* FINAL_DB=$(HANDOFF_DB) \
	    $(PNR_RUN) flow/views.tcl > $(VIEWS_DIR)/views_$*.log 2>&1 \
	    || { tail -20 $(VIEWS_DIR)/views_$*.log; exit 1; }

# The SS session extracts the parasitics, and writes the corner-free views too
$(VIEWS_DIR)/$(DESIGN)_ff.lib: $(VIEWS_DIR)/$(DESIGN)_ss.lib

$(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN).spef $(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN).sdc: \
    $(VIEWS_DIR)/$(DESIGN)_ss.lib

$(VIEWS_DIR)/$(DESIGN).gds: $(HANDOFF_GDS)
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/$(DESIGN).def: $(HANDOFF_DEF)
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
.PHONY: cts route-global route final gds eco views route-picture clock-report route-channel-report

cts: $(ROUTE_DIR)/7_cts.odb

route-global: $(ROUTE_DIR)/8_route_global.channel.rpt

# Channel use and bank-to-stream paths at global route. The report reads the
# constraints itself, and needs the built tree to time the SRAM clock taps.
$(ROUTE_DIR)/8_route_global.channel.rpt: $(ROUTE_DIR)/8_route_global.odb scripts/report_channel.tcl
	echo 'set ::clock_tree_built 1; source scripts/report_channel.tcl' > $(ROUTE_DIR)/channel_run.tcl
	$(ROUTE_ENV) DATABASE=$< REPORT=$@ $(PNR_RUN) $(ROUTE_DIR)/channel_run.tcl \
	    > $(ROUTE_DIR)/8_route_global.channel.log 2>&1 \
	    || { tail -20 $(ROUTE_DIR)/8_route_global.channel.log; rm -f $@; exit 1; }
	@cat $@

route: $(ROUTE_DIR)/9_route_detail.odb

final: $(FINAL_DEF) $(FINAL_NETLIST)

gds: $(FINAL_GDS)

eco: $(ECO_DIR)/final.gds

views: $(VIEW_FILES)

# Layout picture of the routed design; the place-and-route tool draws none
route-picture: $(ROUTE_DIR)/routed.png

$(ROUTE_DIR)/routed.png: $(HANDOFF_DEF) flow/picture.tcl
	DEF=$(HANDOFF_DEF) IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -exit -no_init -no_splash flow/picture.tcl > $(ROUTE_DIR)/picture.log 2>&1 \
	    || { tail -5 $(ROUTE_DIR)/picture.log; exit 1; }

# Skew, insertion delay and SRAM clock advance of a database with its tree
CLOCK_DB ?= $(HANDOFF_DB)

clock-report: $(CLOCK_DB)
	$(ROUTE_ENV) DATABASE=$(CLOCK_DB) REPORT=$(ROUTE_DIR)/clock.rpt \
	    $(PNR_RUN) scripts/report_clock.tcl > $(ROUTE_DIR)/clock.log 2>&1 \
	    || { tail -20 $(ROUTE_DIR)/clock.log; exit 1; }
	@cat $(ROUTE_DIR)/clock.rpt

# Bank-to-stream paths and channel use on the routed design
route-channel-report: $(HANDOFF_DB)
	echo 'set ::clock_tree_built 1; source scripts/report_channel.tcl' > $(ROUTE_DIR)/channel_run.tcl
	$(ROUTE_ENV) DATABASE=$(HANDOFF_DB) REPORT=$(ROUTE_DIR)/channel.rpt \
	    $(PNR_RUN) $(ROUTE_DIR)/channel_run.tcl > $(ROUTE_DIR)/channel.log 2>&1 \
	    || { tail -20 $(ROUTE_DIR)/channel.log; exit 1; }
	@cat $(ROUTE_DIR)/channel.rpt
