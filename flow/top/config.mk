# Top level layout settings

export PROJECT_DIR ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
TOP_FLOW_DIR = $(PROJECT_DIR)/flow/top

export DESIGN_NAME = bkr_top
export DESIGN_NICKNAME = bkr_top
include $(PROJECT_DIR)/flow/common/asap7.mk

# Build folder and constraints: the part's, unless the project's make gives
# a speed grade's
BUILD ?= build
TOP_SDC_STEM ?= constraints/bkr_top

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/$(BUILD)/bkr_top/synth/bkr_top.v
export SDC_FILE = $(PROJECT_DIR)/$(TOP_SDC_STEM).flow.sdc

# Tiles as macros: the abstract and the Liberty of the placed tile
export TILE_VIEWS ?= $(PROJECT_DIR)/$(BUILD)/bkr_tile/views
export ADDITIONAL_LEFS = $(TILE_VIEWS)/bkr_tile.lef
export ADDITIONAL_LIBS = $(TILE_VIEWS)/bkr_tile_SS.lib
export SLOW_LIB_FILES += $(TILE_VIEWS)/bkr_tile_SS.lib
export FAST_LIB_FILES += $(TILE_VIEWS)/bkr_tile_FF.lib

# Scan flops in place of the top's flops
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/floorplan.tcl

# Outline of about 2:1 around the tile array, core inset by 1.08 um
export DIE_AREA = 0 0 596 300
export CORE_AREA = 1.08 1.08 594.92 298.92

# Two rows of eight tiles facing a spine of 40 um, 8 um channels
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/tiles.tcl
export SPINE_HEIGHT = 40
export TILE_CHANNEL = 8

# Rows stop 4 um short of a tile in x, so the channels hold no rows, and
# 1.08 um short in y, which leaves room to reach the tiles' pins
export TAPCELL_TCL = $(TOP_FLOW_DIR)/tapcell.tcl
export MACRO_ROWS_HALO_X = 4
export MACRO_ROWS_HALO_Y = 1.08

# Guides in the spine: the registers of the tiles' static configuration in
# the middle, and at the pixel port one block of the normalizer and the
# output FIFO, with the drain bus register along its west edge
export POST_TAPCELL_TCL = $(TOP_FLOW_DIR)/regions.tcl
export SPINE_CENTRE_CELLS = u_config_fetch.weight* u_config_fetch.highlight_gain*
export SPINE_CENTRE_WIDTH = 40
export SPINE_EAST_CELLS = u_normalize.* u_output_fifo.*
export SPINE_DRAIN_CELLS = u_drain_control.drain_data*
export SPINE_EAST_UTILIZATION = 0.6
export SPINE_EAST_MARGIN = 4
export SPINE_DRAIN_UTILIZATION = 0.3

# Power mesh up to M9, joined to the tiles' M5 straps
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl

# Signals on M2 to M7, clocks on M4 to M7; M8 and M9 carry only power
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# Pins on the west and east ends of the spine
export PRE_IO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7

# Placement, a little denser than the normalizer's guide
export PLACE_DENSITY = 0.6

# Scan chains of the top's own flops, stitched by location after global
# placement. Chains 0 to 111 are the tiles' own (16 tiles of 7 chains).
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/common/scan_stitch.tcl
export SCAN_CHAIN_CLOCKS = core_clk ring_clk
export SCAN_CHAIN_COUNTS = 10 1
export SCAN_CHAIN_FIRST = 112
export SCAN_CHAIN_MAX_LENGTH = 800
export SCAN_CHAIN_NOT_LAST = *sync.first_stage*

# Keep each clock gate's registers together along a chain within bins of
# 60 um, and count a link between two gates' registers as 100 um of wire
export SCAN_CHAIN_GATE_BIN = 60
export SCAN_CHAIN_GATE_PENALTY = 100

# The reset synchronizers assert asynchronously, and no ASAP7 scan flop has a
# reset pin, so their flops stay off the chains. Both resets are held
# inactive during shift and capture.
export SCAN_EXCLUDE_INSTANCES = u_core_reset_sync.* u_east_reset_sync.* u_ring_reset_sync.*

# Scan enable tree, built ahead of the repair steps
export PRE_RESIZE_TCL = $(TOP_FLOW_DIR)/scan_tree.tcl
export SCAN_TREE_TRUNK_CELL = BUFx16f_ASAP7_75t_SL
export SCAN_TREE_LEAF_CELL = BUFx4f_ASAP7_75t_L
export SCAN_TREE_TRUNK_STEP = 70
export SCAN_TREE_SEGMENT = 30
export SCAN_TREE_GROUP = 16

# Setup repair after the resizer
export POST_RESIZE_TCL = $(TOP_FLOW_DIR)/repair.tcl

# A speed grade's own placement settings
ifneq ($(GRADE_FLOW_DIR),)
include $(PROJECT_DIR)/$(GRADE_FLOW_DIR)/top.mk
endif

# Clock tree, routing and finishing. These settings and hooks sit in their
# own folder, so that editing them leaves the placement standing.
include $(TOP_FLOW_DIR)/route/config.mk
