# ============================================================================
# flow.mk : floorplan, grid, scan and placement stages
# ============================================================================

OPENROAD     ?= openroad
PNR_SCRIPTS  := flow/setup.tcl flow/settings.tcl
PNR_ENV       = DESIGN=$(DESIGN) RESULTS_DIR=$(PNR_DIR) NETLIST=$(NETLIST) SDC=$(FLOW_SDC)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
# Each stage reads the database of the one before and saves its own, so a
# change reruns the flow from the first stage whose inputs changed.
# $(call pnr_stage,database,script,inputs)
define pnr_stage
$(STAMP_DIR)/pnr_$(1): $(3) FORCE
	$$(call content_stamp,$(3) $(PNR_SCRIPTS) flow/$(2).tcl,THREADS=$$(THREADS) $$(PNR_VERSION))

$(PNR_DIR)/$(1).odb: $(STAMP_DIR)/pnr_$(1)
	@mkdir -p $(PNR_DIR)
	@start=$$$$(date +%s); \
	$$(PNR_ENV) $$(PNR_RUN) flow/$(2).tcl > $(PNR_DIR)/$(1).log 2>&1 \
	    || { tail -20 $(PNR_DIR)/$(1).log; exit 1; }; \
	echo "$(1): $$$$(( $$$$(date +%s) - start )) s" | tee -a $(PNR_DIR)/runtimes.txt
endef

$(eval $(call pnr_stage,1_floorplan,floorplan,$(NETLIST) $(SDC_FILES)))
$(eval $(call pnr_stage,2_scan_swap,scan_swap,$(PNR_DIR)/1_floorplan.odb $(SDC_FILES)))
$(eval $(call pnr_stage,3_pdn,pdn,$(PNR_DIR)/2_scan_swap.odb))
$(eval $(call pnr_stage,4_place_global,place_global,$(PNR_DIR)/3_pdn.odb $(SDC_FILES)))
$(eval $(call pnr_stage,5_scan_stitch,scan_stitch,$(PNR_DIR)/4_place_global.odb $(SDC_FILES)))
$(eval $(call pnr_stage,6_place_detail,place_detail,$(PNR_DIR)/5_scan_stitch.odb $(SDC_FILES)))

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
.PHONY: floorplan place-global place place-picture channel-report check-floorplan

floorplan: $(PNR_DIR)/3_pdn.odb

place-global: $(PNR_DIR)/5_scan_stitch.odb

place: $(PLACED_DEF) $(PLACED_NETLIST)

$(PLACED_DEF) $(PLACED_NETLIST) &: $(PNR_DIR)/6_place_detail.odb
	cp $(PNR_DIR)/6_place_detail.def $(PLACED_DEF)
	cp $(PNR_DIR)/6_place_detail.v $(PLACED_NETLIST)

# Layout picture; the place-and-route tool draws none
place-picture: $(PNR_DIR)/placed.png

$(PNR_DIR)/placed.png: $(PLACED_DEF) flow/picture.tcl
	DEF=$(PLACED_DEF) IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -exit -no_init -no_splash flow/picture.tcl > $(PNR_DIR)/picture.log 2>&1 \
	    || { tail -5 $(PNR_DIR)/picture.log; exit 1; }

# Bank-to-stream paths and route usage over the channel
channel-report: $(PNR_DIR)/6_place_detail.odb
	$(PNR_ENV) DATABASE=$(PNR_DIR)/6_place_detail.odb REPORT=$(PNR_DIR)/channel.rpt \
	    $(PNR_RUN) scripts/report_channel.tcl > $(PNR_DIR)/channel.log 2>&1 \
	    || { tail -20 $(PNR_DIR)/channel.log; exit 1; }
	@cat $(PNR_DIR)/channel.rpt

# Floorplan and scan targets on the placed design; the check must also
# reject two broken copies of it
check-floorplan: $(PLACED_DEF)
	bash scripts/check_floorplan.sh $(PLACED_DEF) $(PNR_DIR)/scan_chains.tsv $(PNR_DIR)/check_floorplan
