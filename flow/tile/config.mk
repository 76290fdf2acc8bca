# Lane tile layout settings

export PROJECT_DIR ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
TILE_FLOW_DIR = $(PROJECT_DIR)/flow/tile

export DESIGN_NAME = bkr_tile
export DESIGN_NICKNAME = bkr_tile
include $(PROJECT_DIR)/flow/common/asap7.mk

# Build folder and constraints: the part's, unless the project's make gives
# a speed grade's
BUILD ?= build
TILE_SDC_STEM ?= constraints/bkr_tile

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/$(BUILD)/bkr_tile/synth/bkr_tile.v
export SDC_FILE = $(PROJECT_DIR)/$(TILE_SDC_STEM).flow.sdc

# Outline at 1:2 for 54% utilization after placement. Synthesis gives
# 3,684 um2 of cells at ROWS = 10, and placement adds 16% (scan flops, port
# and repair buffers, taps), so 4,270 um2 need a core of 7,910 um2: 1165
# sites by 466 rows (62.91 x 125.82 um), inset by 1.08 um on every side.
export DIE_AREA = 0 0 65.07 127.98
export CORE_AREA = 1.08 1.08 63.99 126.90

# Signals on M2 to M5, clocks on M4 and M5
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M5

# Pins on the south edge, on M3 and M5
export IO_PLACER_H = M4
export IO_PLACER_V = M3 M5
export IO_CONSTRAINTS = $(TILE_FLOW_DIR)/pins.tcl

# Grid of M1 and M2 rails with M5 straps as supply pins
export PDN_TCL = $(TILE_FLOW_DIR)/pdn.tcl

# Register file fence and scan flops, after the floorplan
export POST_FLOORPLAN_TCL = $(TILE_FLOW_DIR)/floorplan.tcl
export TILE_RF_INSTANCE = u_accum_rf
export TILE_TAP_INSTANCES = g_port*
export TILE_PIN_SIDE_INSTANCES = g_buffer* u_scheduler*
export TILE_RF_UTILIZATION = 0.55
export TILE_TAP_UTILIZATION = 0.55
export TILE_UTILIZATION_TARGET = 0.54

# Placement
export PLACE_DENSITY = 0.60
export POST_RESIZE_TCL = $(TILE_FLOW_DIR)/repair.tcl

# Scan chains, stitched by location after global placement
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/common/scan_stitch.tcl
export SCAN_CHAIN_CLOCKS = core_clk
export SCAN_CHAIN_COUNTS = 7
export SCAN_CHAIN_FIRST = 0
export SCAN_CHAIN_MAX_LENGTH = 800

# A speed grade's own placement settings
ifneq ($(GRADE_FLOW_DIR),)
include $(PROJECT_DIR)/$(GRADE_FLOW_DIR)/tile.mk
endif

# Clock tree, routing and finishing. These settings and hooks sit in their
# own folder, so that editing them leaves the placement standing.
include $(TILE_FLOW_DIR)/route/config.mk
