# Top settings after placement

TOP_ROUTE_DIR = $(PROJECT_DIR)/flow/top/route

# Clock tree, after the guides are released and the clock gates upsized. The
# tree builder balances the tiles by the insertion delay in their Liberty.
# The skew limit of the tool settings keeps it from spending skew on timing.
export PRE_CTS_TCL = $(TOP_ROUTE_DIR)/prepare_cts.tcl
export CLOCK_GATE_CELL = ICGx4_ASAP7_75t_L
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets $(CTS_TOOL_ARGS)

# Repair after the tree, against port delays taken from the tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_ROUTE_DIR)/cts_repair.tcl
export TOP_SDC = $(PROJECT_DIR)/$(TOP_SDC_STEM).flow.sdc
export HOLD_SLACK_MARGIN = 5
export HOLD_BUFFER_PERCENT = 60

# Setup margin of the repairs before routing, so that the routed top reaches
# its ECO with the ECO's margin already in hand
export SETUP_SLACK_MARGIN = 20

# Global route with a smaller reserve on the layers. Timing and antennas are
# repaired by the hook after it, not by the flow's own steps.
export PRE_GLOBAL_ROUTE_TCL = $(TOP_ROUTE_DIR)/layers.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export GRT_SLEW_MARGIN = 10
export GRT_CAP_MARGIN = 10
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export POST_GLOBAL_ROUTE_TCL = $(TOP_ROUTE_DIR)/global_route.tcl

# Margins and rounds of the timing ECO on the routed top. Sign-off's
# extraction read setup about 6 ps worse than the ECO's own on the top with
# the 40 um spine (17 ps on the crowded spine of 28 um). Where the tool
# settings give the router's own repair, it runs first and ECO_ROUNDS counts
# the OpenROAD rounds that then repair the slew of the scan enable tree and
# of the nets over the limit. Otherwise ECO_ROUNDS counts OpenROAD rounds of
# slew, setup and hold repair; a second such round met setup but left its
# new slew buffers on wires further over the limit.
export ECO_SETUP_MARGIN = 15
export ECO_SLEW_MARGIN = 10
export ECO_ROUNDS = 1

# Sign-off extraction's resistance for M8 and M9 in the final report
export PRE_FINAL_REPORT_TCL = $(TOP_ROUTE_DIR)/final.tcl

# The tiles' layout goes into the top's GDS
export ADDITIONAL_GDS = $(PROJECT_DIR)/$(BUILD)/bkr_tile/bkr_tile.gds

# A speed grade's own settings after placement
ifneq ($(GRADE_FLOW_DIR),)
include $(PROJECT_DIR)/$(GRADE_FLOW_DIR)/top_route.mk
endif
