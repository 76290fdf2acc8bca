# Top level floorplan and placement

TOP_NETLIST ?= $(TOP_SYNTH)/bkr_top.v
TOP_FLOW_SDC ?= $(TOP_SDC_STEM).flow.sdc
TOP_TILE_POWER_MW ?= 20
TOP_IR_LIMIT_PCT := 2.0
TOP_RESULTS := $(BUILD)/bkr_top/flow/results/asap7/bkr_top/base
TOP_DEF := $(BUILD)/bkr_top/bkr_top.place.def
TOP_PLACED_NETLIST := $(BUILD)/bkr_top/bkr_top.place.v
TOP_REPORTS := $(BUILD)/bkr_top/reports
TOP_FLOW_FILES := $(addprefix flow/top/,config.mk floorplan.tcl tiles.tcl regions.tcl tapcell.tcl pdn.tcl pins.tcl scan_tree.tcl repair.tcl) \
  flow/common/asap7.mk flow/common/scan.tcl flow/common/scan_stitch.tcl $(GRADE_TOP_SETTINGS)

top_flow_make = $(call flow_make,top) $(TOP_FLOW_TOOL_ARGS)

.PHONY: place-top check-floorplan-top view-top

# Floorplan, power grid and placement with setup repair
place-top: $(TOP_DEF) $(TOP_REPORTS)/place.rpt $(TOP_REPORTS)/ir.rpt

# The tiles' Liberty files stand for their views here, because a rule for the
# LEF would rebuild the tile.
TOP_TILE_VIEWS := $(TILE_VIEWS)/bkr_tile_SS.lib $(TILE_VIEWS)/bkr_tile_FF.lib

$(TOP_RESULTS)/3_place.odb: $(TOP_NETLIST) $(TOP_FLOW_SDC) $(wildcard $(TOP_SDC_STEM).*.sdc) constraints/bkr_top.common.sdc $(GRADE_SDC) $(TOP_TILE_VIEWS) $(TOP_FLOW_FILES)
	rm -rf $(BUILD)/bkr_top/flow
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_FLOW_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	start=$$(date +%s); \
	  $(top_flow_make) -o $(PROJECT_DIR)/$(TOP_RESULTS)/1_2_yosys.v -o $(PROJECT_DIR)/$(TOP_RESULTS)/1_2_yosys.sdc place \
	    2>&1 | tee $(BUILD)/bkr_top/place.log; \
	  echo "place-top: $$(( $$(date +%s) - start )) s" | tee $(BUILD)/bkr_top/place.time

$(TOP_DEF) $(TOP_PLACED_NETLIST) &: $(TOP_RESULTS)/3_place.odb flow/common/write_views.tcl
	VIEW_DB=$(TOP_RESULTS)/3_place.odb VIEW_DEF=$(TOP_DEF) VIEW_NETLIST=$(TOP_PLACED_NETLIST) \
	  $(call run_layout_script,flow/common/write_views.tcl,$(BUILD)/bkr_top/write_views.log)

# Tiles, supply, utilization and the failing paths
$(TOP_REPORTS)/place.rpt: $(TOP_RESULTS)/3_place.odb flow/top/report.tcl
	mkdir -p $(TOP_REPORTS)
	$(top_flow_make) RUN_SCRIPT=$(PROJECT_DIR)/flow/top/report.tcl RUN_LOG_NAME_STEM=report \
	  TOP_STAGE=3_place TOP_STAGE_SDC=3_place.sdc run > $@.part
	mv $@.part $@

# Static IR drop at the bumps
$(TOP_REPORTS)/ir.rpt: $(TOP_RESULTS)/3_place.odb flow/top/ir.tcl
	mkdir -p $(TOP_REPORTS)
	$(top_flow_make) RUN_SCRIPT=$(PROJECT_DIR)/flow/top/ir.tcl RUN_LOG_NAME_STEM=ir \
	  TOP_STAGE=3_place TOP_STAGE_SDC=3_place.sdc TOP_REPORTS=$(PROJECT_DIR)/$(TOP_REPORTS) \
	  TILE_POWER_MW=$(TOP_TILE_POWER_MW) IR_LIMIT_PCT=$(TOP_IR_LIMIT_PCT) run > $@.part
	mv $@.part $@

check-floorplan-top: $(TOP_DEF)
	python3 scripts/check_floorplan.py --def $(TOP_DEF) --config flow/top/config.mk

view-top: $(BUILD)/bkr_top/bkr_top.place.png

$(BUILD)/bkr_top/bkr_top.place.png: $(TOP_DEF) flow/top/view.tcl
	TOP_DEF=$(TOP_DEF) TOP_PNG=$@ TILE_LEF=$(TILE_VIEWS)/bkr_tile.lef QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -no_splash flow/top/view.tcl 2>&1 | tee $(BUILD)/bkr_top/view.log

# Clock tree, routing, fill and final views. Each stage writes its own
# database, and make's -o keeps the flow from running the stages before it.
TOP_FLOW_DONE = $(foreach file,$(1),-o $(PROJECT_DIR)/$(TOP_RESULTS)/$(file))
TOP_CTS := $(TOP_RESULTS)/4_cts.odb
TOP_GRT := $(TOP_RESULTS)/5_1_grt.odb
TOP_ROUTE := $(TOP_RESULTS)/5_route.odb
TOP_FINAL := $(TOP_RESULTS)/6_final.odb
TOP_FINAL_DEF := $(BUILD)/bkr_top/bkr_top.final.def
TOP_GDS := $(BUILD)/bkr_top/bkr_top.gds
TOP_TILE_GDS := $(BUILD)/bkr_tile/bkr_tile.gds

.PHONY: cts-top grt-top route-top final-top eco-top gds-top views-top
cts-top: $(TOP_CTS) $(TOP_REPORTS)/cts.rpt
grt-top: $(TOP_GRT) $(TOP_REPORTS)/grt.rpt
route-top: $(TOP_ROUTE)
final-top: $(TOP_FINAL) $(TOP_REPORTS)/final.rpt
gds-top: $(TOP_GDS) $(BUILD)/bkr_top/bkr_top.final.png

# Clock tree and the repair after it. The stages from here on start from the
# placement as it stands, so that a new netlist or new tile views never wipe
# a routed top unasked: run place-top for those.
TOP_ROUTE_SETTINGS := flow/top/route/config.mk $(GRADE_TOP_ROUTE_SETTINGS) $(TOP_SDC_STEM).flow.sdc constraints/bkr_top.common.sdc $(GRADE_SDC)

$(TOP_RESULTS)/3_place.sdc:
	@echo "cts-top: the top is not placed yet, run make place-top first"
	@exit 1

$(TOP_CTS): $(TOP_RESULTS)/3_place.sdc $(TOP_ROUTE_SETTINGS) flow/top/route/prepare_cts.tcl flow/top/route/cts_repair.tcl \
  flow/common/buffer_outputs.tcl
	start=$$(date +%s); \
	  $(top_flow_make) $(call TOP_FLOW_DONE,3_place.odb 3_place.sdc) do-cts 2>&1 | tee $(BUILD)/bkr_top/cts.log; \
	  echo "cts-top: $$(( $$(date +%s) - start )) s" | tee $(BUILD)/bkr_top/cts.time

# Global route with repair
$(TOP_GRT): $(TOP_CTS) $(TOP_ROUTE_SETTINGS) flow/top/route/layers.tcl flow/top/route/global_route.tcl
	start=$$(date +%s); \
	  $(top_flow_make) $(call TOP_FLOW_DONE,4_cts.odb 4_cts.sdc) do-5_1_grt 2>&1 | tee $(BUILD)/bkr_top/grt.log; \
	  echo "grt-top: $$(( $$(date +%s) - start )) s" | tee $(BUILD)/bkr_top/grt.time

# Detailed route and filler cells
$(TOP_ROUTE): $(TOP_GRT)
	start=$$(date +%s); \
	  $(top_flow_make) $(call TOP_FLOW_DONE,5_1_grt.odb 5_1_grt.sdc) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc \
	    2>&1 | tee $(BUILD)/bkr_top/route.log; \
	  echo "route-top: $$(( $$(date +%s) - start )) s" | tee $(BUILD)/bkr_top/route.time

# Final database, DEF, netlist and SPEF
$(TOP_FINAL): $(TOP_ROUTE) $(TOP_ROUTE_SETTINGS) flow/top/route/final.tcl
	$(top_flow_make) $(call TOP_FLOW_DONE,5_route.odb 5_route.sdc) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report \
	  2>&1 | tee $(BUILD)/bkr_top/final.log

# Timing ECO on the routed top, then the final report and the GDS of the
# result as a variant of the flow of its own
TOP_ECO := $(BUILD)/bkr_top/flow/results/asap7/bkr_top/eco

eco-top: $(TOP_FINAL_DEF) $(TOP_REPORTS)/eco.rpt

$(TOP_ECO)/6_final.odb: $(TOP_FINAL) flow/top/route/eco.tcl flow/top/route/config.mk $(ROUTED_REPAIR_HOOK)
	rm -rf $(TOP_ECO)
	mkdir -p $(TOP_ECO)
	start=$$(date +%s); \
	  $(top_flow_make) RUN_SCRIPT=$(PROJECT_DIR)/flow/top/route/eco.tcl RUN_LOG_NAME_STEM=eco \
	    ECO_RESULTS=$(PROJECT_DIR)/$(TOP_ECO) run 2>&1 | tee $(BUILD)/bkr_top/eco.log; \
	  echo "eco-top: $$(( $$(date +%s) - start )) s" | tee $(BUILD)/bkr_top/eco.time
	$(top_flow_make) FLOW_VARIANT=eco do-6_report 2>&1 | tee $(BUILD)/bkr_top/eco_report.log
	cp $(TOP_ECO)/6_1_fill.sdc $(TOP_ECO)/6_final.sdc

$(TOP_FINAL_DEF): $(TOP_ECO)/6_final.odb
	cp $(TOP_ECO)/6_final.def $@
	cp $(TOP_ECO)/6_final.v $(BUILD)/bkr_top/bkr_top.final.v
	cp $(TOP_ECO)/6_final.spef $(BUILD)/bkr_top/bkr_top.final.spef

# LEF abstract of the routed top. The top has no timing view: it is timed
# from its netlist and SPEF, with the tile's Liberty for the tiles.
TOP_VIEWS := $(BUILD)/bkr_top/views
views-top: $(TOP_VIEWS)/bkr_top.lef

$(TOP_VIEWS)/bkr_top.lef: $(TOP_ECO)/6_final.odb flow/top/write_lef.tcl
	mkdir -p $(TOP_VIEWS)
	VIEW_DB=$(TOP_ECO)/6_final.odb VIEW_LEF=$@ $(call run_layout_script,flow/top/write_lef.tcl,$(TOP_VIEWS)/write_lef.log)
	cp $(BUILD)/bkr_top/bkr_top.final.v $(BUILD)/bkr_top/bkr_top.final.spef $(TOP_VIEWS)/

# GDS with the tiles' layout merged in
$(TOP_GDS): $(TOP_ECO)/6_final.odb
	test -f $(TOP_TILE_GDS) || { echo "gds-top: $(TOP_TILE_GDS) is missing, route the tile first"; exit 1; }
	$(top_flow_make) FLOW_VARIANT=eco do-gds 2>&1 | tee $(BUILD)/bkr_top/gds.log
	cp $(TOP_ECO)/6_final.gds $@

# Clock arrivals and slack of a stage: name, database
define top_stage_report
	mkdir -p $(TOP_REPORTS)
	$(top_flow_make) RUN_SCRIPT=$(PROJECT_DIR)/flow/top/stage_report.tcl RUN_LOG_NAME_STEM=report_$(1) \
	  TOP_STAGE=$(2) run > $@.part
	mv $@.part $@
endef

$(TOP_REPORTS)/cts.rpt: $(TOP_CTS) flow/top/stage_report.tcl
	$(call top_stage_report,cts,4_cts)

$(TOP_REPORTS)/grt.rpt: $(TOP_GRT) flow/top/stage_report.tcl
	$(call top_stage_report,grt,5_1_grt)

$(TOP_REPORTS)/final.rpt: $(TOP_FINAL) flow/top/stage_report.tcl
	$(call top_stage_report,final,6_final)

$(TOP_REPORTS)/eco.rpt: $(TOP_ECO)/6_final.odb flow/top/stage_report.tcl
	$(call top_stage_report,eco,6_final FLOW_VARIANT=eco)

$(BUILD)/bkr_top/bkr_top.final.png: $(TOP_FINAL_DEF) flow/top/view.tcl
	TOP_DEF=$(TOP_FINAL_DEF) TOP_PNG=$@ TILE_LEF=$(TILE_VIEWS)/bkr_tile.lef QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -no_splash flow/top/view.tcl 2>&1 | tee $(BUILD)/bkr_top/view_final.log
