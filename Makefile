# Shilka-BKR build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 8
export PROJECT_DIR FLOW_HOME

# Speed grade: empty for the 1.0625 GHz part, 1150 for the 1.15 GHz grade
# (make GRADE=1150 ...). A grade builds into a folder of its own, reads the
# mode files of its own constraints, signs off its own configurations and
# adds its layout settings, by stage, from flow/grade_GRADE/.
GRADE ?=
GRADE_TAG := $(if $(GRADE),_$(GRADE))
BUILD := build$(if $(GRADE),/grade$(GRADE_TAG))
TILE_SDC_STEM := constraints/bkr_tile$(GRADE_TAG)
TOP_SDC_STEM := constraints/bkr_top$(GRADE_TAG)
GRADE_SDC := constraints/$(if $(GRADE),grade$(GRADE_TAG),part).sdc
GRADE_PERIOD := $(if $(GRADE),869 ps,941 ps)
GRADE_FLOW_DIR := $(if $(GRADE),flow/grade$(GRADE_TAG))
TILE_CONFIG := bkr_tile$(GRADE_TAG)
TOP_CONFIG := bkr_top$(GRADE_TAG)
export GRADE BUILD TILE_SDC_STEM TOP_SDC_STEM GRADE_FLOW_DIR
GRADE_TILE_SETTINGS := $(if $(GRADE),$(GRADE_FLOW_DIR)/tile.mk)
GRADE_TILE_ROUTE_SETTINGS := $(if $(GRADE),$(GRADE_FLOW_DIR)/tile_route.mk $(wildcard $(GRADE_FLOW_DIR)/tile_*.tcl))
GRADE_TOP_SETTINGS := $(if $(GRADE),$(GRADE_FLOW_DIR)/top.mk)
GRADE_TOP_ROUTE_SETTINGS := $(if $(GRADE),$(GRADE_FLOW_DIR)/top_route.mk $(wildcard $(GRADE_FLOW_DIR)/top_*.tcl))

include tools/tools.mk

# Sources, package first
RTL_FILES ?= rtl/bkr_pkg.sv $(filter-out rtl/bkr_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# Layout flow of a level. The platform overwrites a DONT_USE_CELLS of the
# design, so the list goes on the command line. DFFHQx4 is barred because it
# has no scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*
flow_make = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT_DIR)/flow/$(1)/config.mk \
  WORK_HOME=$(PROJECT_DIR)/$(BUILD)/bkr_$(1)/flow NUM_CORES=$(THREADS) $(FLOW_TOOL_ARGS) DONT_USE_CELLS='$(FLOW_DONT_USE)'

# Synthesis
TILE_SYNTH := $(BUILD)/bkr_tile/synth
TOP_SYNTH := $(BUILD)/bkr_top/synth

.PHONY: synth-tile synth-top
synth-tile: $(TILE_SYNTH)/bkr_tile.v
synth-top: $(TOP_SYNTH)/bkr_top.v

$(TILE_SYNTH)/bkr_tile.v: $(RTL_FILES) $(TILE_SDC_STEM).func.sdc constraints/bkr_tile.common.sdc $(GRADE_SDC) tools/synth.tcl
	$(call synthesize,bkr_tile,$(TILE_SYNTH),$(TILE_SDC_STEM).func.sdc,)

$(TOP_SYNTH)/bkr_top.v: $(RTL_FILES) $(TOP_SDC_STEM).func.sdc constraints/bkr_top.common.sdc $(GRADE_SDC) tools/synth.tcl
	$(call synthesize,bkr_top,$(TOP_SYNTH),$(TOP_SDC_STEM).func.sdc,bkr_tile)

# Tile placement
TILE_RESULTS := $(BUILD)/bkr_tile/flow/results/asap7/bkr_tile/base
TILE_DEF := $(BUILD)/bkr_tile/bkr_tile.place.def
TILE_NETLIST := $(BUILD)/bkr_tile/bkr_tile.place.v
TILE_CHECK_NETLIST := $(BUILD)/bkr_tile/bkr_tile.place.noscan.v
TILE_TIMING := $(BUILD)/bkr_tile/bkr_tile.place.timing.txt

.PHONY: place-tile
place-tile: $(TILE_DEF) $(TILE_TIMING)

# The flow gets the netlist and constraints as its synthesis results, and
# make's -o keeps it from running its own synthesis again.
$(TILE_RESULTS)/3_place.odb: $(TILE_SYNTH)/bkr_tile.v $(TILE_SDC_STEM).flow.sdc constraints/bkr_tile.common.sdc $(GRADE_SDC) \
  $(wildcard flow/tile/*) $(wildcard flow/common/*) $(GRADE_TILE_SETTINGS)
	rm -rf $(BUILD)/bkr_tile/flow
	mkdir -p $(TILE_RESULTS)
	cp $(TILE_SYNTH)/bkr_tile.v $(TILE_RESULTS)/1_2_yosys.v
	cp $(TILE_SDC_STEM).flow.sdc $(TILE_RESULTS)/1_2_yosys.sdc
	$(call flow_make,tile) -o $(PROJECT_DIR)/$(TILE_RESULTS)/1_2_yosys.v -o $(PROJECT_DIR)/$(TILE_RESULTS)/1_2_yosys.sdc place

$(TILE_DEF) $(TILE_NETLIST) $(TILE_CHECK_NETLIST) &: $(TILE_RESULTS)/3_place.odb flow/common/write_views.tcl
	VIEW_DB=$(TILE_RESULTS)/3_place.odb VIEW_DEF=$(TILE_DEF) VIEW_NETLIST=$(TILE_NETLIST) VIEW_CHECK_NETLIST=$(TILE_CHECK_NETLIST) \
	  $(call run_layout_script,flow/common/write_views.tcl,$(BUILD)/bkr_tile/write_views.log)

$(TILE_TIMING): $(TILE_RESULTS)/3_place.odb $(TILE_SDC_STEM).func.sdc constraints/bkr_tile.common.sdc $(GRADE_SDC) \
  flow/common/report_timing.tcl
	REPORT_DB=$(TILE_RESULTS)/3_place.odb REPORT_SDC=$(TILE_SDC_STEM).func.sdc REPORT_FILE=$@ \
	  $(call run_layout_script,flow/common/report_timing.tcl,$(BUILD)/bkr_tile/report_timing.log)

# Clock tree, routing and finish of the tile. Each stage runs the flow's own
# steps even where the flow thinks them current, so that an edited hook takes
# effect, and leaves a DEF and a netlist beside the flow's database.
TILE_ROUTE_DIR := flow/tile/route
TILE_STAGE_SETTINGS := flow/tile/config.mk $(TILE_ROUTE_DIR)/config.mk $(GRADE_TILE_ROUTE_SETTINGS) $(TILE_SDC_STEM).flow.sdc constraints/bkr_tile.common.sdc $(GRADE_SDC)
tile_flow_step = $(call flow_make,tile) -o $(PROJECT_DIR)/$(TILE_RESULTS)/1_2_yosys.v -o $(PROJECT_DIR)/$(TILE_RESULTS)/1_2_yosys.sdc
tile_stage_views = VIEW_DB=$(1) VIEW_DEF=$(BUILD)/bkr_tile/bkr_tile.$(2).def VIEW_NETLIST=$(BUILD)/bkr_tile/bkr_tile.$(2).v \
  $(call run_layout_script,flow/common/write_views.tcl,$(BUILD)/bkr_tile/write_$(2).log)
timed = start=$$(date +%s); $(1); echo "$(2): $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/bkr_tile/stage_times.txt

.PHONY: cts-tile grt-tile route-tile
cts-tile: $(TILE_RESULTS)/4_cts.odb
grt-tile: $(TILE_RESULTS)/5_1_grt.odb
route-tile: $(TILE_RESULTS)/6_final.odb

$(TILE_RESULTS)/4_cts.odb: $(TILE_RESULTS)/3_place.odb $(TILE_STAGE_SETTINGS) $(TILE_ROUTE_DIR)/cts_setup.tcl $(TILE_ROUTE_DIR)/cts_repair.tcl $(TILE_ROUTE_DIR)/fence.tcl
	$(call timed,$(tile_flow_step) do-cts 2>&1 | tee $(BUILD)/bkr_tile/cts.log,cts)
	$(call tile_stage_views,$@,cts)

$(TILE_RESULTS)/5_1_grt.odb: $(TILE_RESULTS)/4_cts.odb $(TILE_STAGE_SETTINGS) $(TILE_ROUTE_DIR)/global_route_setup.tcl $(TILE_ROUTE_DIR)/global_route.tcl
	$(call timed,$(tile_flow_step) do-5_1_grt 2>&1 | tee $(BUILD)/bkr_tile/grt.log,grt)
	$(call tile_stage_views,$@,grt)

$(TILE_RESULTS)/6_final.odb: $(TILE_RESULTS)/5_1_grt.odb $(TILE_STAGE_SETTINGS) $(TILE_ROUTE_DIR)/fill.tcl
	$(call timed,$(tile_flow_step) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc 2>&1 | tee $(BUILD)/bkr_tile/route.log,route)
	$(call timed,$(tile_flow_step) do-finish 2>&1 | tee $(BUILD)/bkr_tile/finish.log,finish)
	$(call tile_stage_views,$@,route)

# Timing ECO on the routed tile, then the final report and the GDS of the
# result as a variant of the flow of its own
TILE_ECO := $(BUILD)/bkr_tile/flow/results/asap7/bkr_tile/eco
TILE_FINAL_DEF := $(BUILD)/bkr_tile/bkr_tile.final.def
TILE_GDS := $(BUILD)/bkr_tile/bkr_tile.gds

.PHONY: eco-tile gds-tile
eco-tile: $(TILE_FINAL_DEF)
gds-tile: $(TILE_GDS)

$(TILE_ECO)/6_final.odb: $(TILE_RESULTS)/6_final.odb $(TILE_ROUTE_DIR)/eco.tcl $(TILE_ROUTE_DIR)/fence.tcl
	rm -rf $(TILE_ECO)
	mkdir -p $(TILE_ECO)
	$(call timed,$(tile_flow_step) RUN_SCRIPT=$(PROJECT_DIR)/$(TILE_ROUTE_DIR)/eco.tcl RUN_LOG_NAME_STEM=eco \
	  ECO_RESULTS=$(PROJECT_DIR)/$(TILE_ECO) run 2>&1 | tee $(BUILD)/bkr_tile/eco.log,eco)
	$(call timed,$(tile_flow_step) FLOW_VARIANT=eco do-6_report 2>&1 | tee $(BUILD)/bkr_tile/eco_report.log,eco report)

$(TILE_FINAL_DEF): $(TILE_ECO)/6_final.odb
	cp $(TILE_ECO)/6_final.def $@
	cp $(TILE_ECO)/6_final.v $(BUILD)/bkr_tile/bkr_tile.final.v

$(TILE_GDS): $(TILE_ECO)/6_final.odb
	$(call timed,$(tile_flow_step) FLOW_VARIANT=eco do-gds 2>&1 | tee $(BUILD)/bkr_tile/gds.log,gds)
	cp $(TILE_ECO)/6_final.gds $@

# Abstract, timing views, netlist and parasitics of the routed tile, one
# session a corner
TILE_VIEWS := $(BUILD)/bkr_tile/views

.PHONY: views-tile
views-tile: $(TILE_VIEWS)/bkr_tile.lef

$(TILE_VIEWS)/bkr_tile.lef: $(TILE_ECO)/6_final.odb $(TILE_SDC_STEM).func.sdc constraints/bkr_tile.common.sdc $(GRADE_SDC) \
  flow/common/write_abstract.tcl
	mkdir -p $(TILE_VIEWS)
	for corner in FF TT SS; do \
	  VIEW_CORNER=$$corner VIEW_DB=$(TILE_ECO)/6_final.odb VIEW_ROUTED=1 VIEW_SDC=$(TILE_SDC_STEM).func.sdc VIEW_DIR=$(TILE_VIEWS) \
	    $(call run_layout_script,flow/common/write_abstract.tcl,$(TILE_VIEWS)/write_$$corner.log); \
	done

# Picture of the routed tile
.PHONY: image-tile
image-tile: $(BUILD)/bkr_tile/bkr_tile.final.png

$(BUILD)/bkr_tile/bkr_tile.final.png: $(TILE_FINAL_DEF) flow/common/save_image.tcl
	IMAGE_DEF=$(TILE_FINAL_DEF) IMAGE_PNG=$@ IMAGE_ROUTED=1 QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -no_splash flow/common/save_image.tcl 2>&1 | tee $(BUILD)/bkr_tile/save_image_final.log

# Full sign-off of the routed tile. The machine runs one whole sign-off at a
# time, so the run waits for the lock.
.PHONY: signoff-tile
signoff-tile: $(TILE_FINAL_DEF) $(TILE_GDS) $(TILE_VIEWS)/bkr_tile.lef
	mkdir -p build && flock build/signoff.lock signoff run signoff/$(TILE_CONFIG).toml -j $(THREADS)

# Picture and floorplan check of the placed tile
.PHONY: view-tile check-floorplan-tile
view-tile: $(BUILD)/bkr_tile/bkr_tile.place.png

$(BUILD)/bkr_tile/bkr_tile.place.png: $(TILE_DEF) flow/common/save_image.tcl
	IMAGE_DEF=$(TILE_DEF) IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -no_splash flow/common/save_image.tcl 2>&1 | tee $(BUILD)/bkr_tile/save_image.log

check-floorplan-tile: $(TILE_DEF)
	python3 scripts/check_floorplan.py --def $(TILE_DEF) --config flow/tile/config.mk

# Equivalence of the placed tile with the RTL
.PHONY: equiv-tile
equiv-tile: $(TILE_CHECK_NETLIST)
	$(call check_equivalence,bkr_tile,$(BUILD)/bkr_tile/equivalence,$(TILE_CHECK_NETLIST),$(TILE_SYNTH)/stages,core_clk)

# Inputs of the early sign-off check: the placed tile, and the top's netlist
# with the tile's views
.PHONY: early-netlists
early-netlists: $(TILE_DEF) $(TOP_SYNTH)/bkr_top.v $(TILE_VIEWS)/bkr_tile.lef
	@echo "early: $(TILE_DEF)"
	@echo "early: $(TOP_SYNTH)/bkr_top.v"

-include ci.mk
-include flow/top/top.mk
-include flow/leakage/leakage.mk
-include tests/scan/scan.mk
-include tests/reset/reset.mk
-include tests/forwarding/forwarding.mk
-include tests/formal/formal.mk
-include scripts/flat_timing.mk
-include scripts/floorplan_fault.mk
-include scripts/grade_start.mk
-include scripts/correlate.mk
-include signoff.mk
-include flow/handoff/handoff.mk
