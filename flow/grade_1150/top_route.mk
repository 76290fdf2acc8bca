# Top level of the 1.15 GHz grade: settings after placement on top of the
# part's (flow/top/route/config.mk)

# Clock nets into the tiles at the default rule
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/$(GRADE_FLOW_DIR)/top_layers.tcl
