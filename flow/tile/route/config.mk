# Tile settings after placement

export TILE_ROUTE_DIR = $(PROJECT_DIR)/flow/tile/route
export TILE_FLOW_SDC = $(PROJECT_DIR)/$(TILE_SDC_STEM).flow.sdc

# Fence lifted, scan outputs buffered, and a clock tree of BUFx12-class
# cells priced on M5
export PRE_CTS_TCL = $(TILE_ROUTE_DIR)/cts_setup.tcl
export CTS_ARGS = -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L} $(CTS_TOOL_ARGS)

# Repair after the tree against port budgets that follow it, at both
# corners. The hooks hand these margins to the flow's own repair, because
# the flow's margin variables would reach the floorplan's repair as well.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TILE_ROUTE_DIR)/cts_repair.tcl
export TILE_HOLD_MARGIN = 10
export TILE_SETUP_MARGIN = 0

# Global route with a smaller reserve on M4
export PRE_GLOBAL_ROUTE_TCL = $(TILE_ROUTE_DIR)/global_route_setup.tcl

# Antennas are repaired by the hook after global routing, not by the flow's loop
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export POST_GLOBAL_ROUTE_TCL = $(TILE_ROUTE_DIR)/global_route.tcl

# Filler in every gap of the rows, joined to the supply
export POST_FILLCELL_TCL = $(TILE_ROUTE_DIR)/fill.tcl

# A speed grade's own settings after placement
ifneq ($(GRADE_FLOW_DIR),)
include $(PROJECT_DIR)/$(GRADE_FLOW_DIR)/tile_route.mk
endif
