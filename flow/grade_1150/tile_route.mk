# Lane tile of the 1.15 GHz grade: settings after placement on top of the
# part's (flow/tile/route/config.mk)

# A smaller reserve on M2 for global route
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/$(GRADE_FLOW_DIR)/tile_global_route.tcl

# The timing ECO times on an extraction in OpenROAD with the platform's via
# resistances, which agrees with the sign-off's
export ECO_EXTRACT_TCL = $(PROJECT_DIR)/flow/common/extract.tcl
export ECO_EXTRACT_LEFS =
