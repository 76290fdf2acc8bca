# Top level of the 1.15 GHz grade: settings after placement on top of the
# part's (flow/top/route/config.mk)

# Clock nets into the tiles at the default rule
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/$(GRADE_FLOW_DIR)/top_layers.tcl

# The timing ECO times on an extraction in OpenROAD with the platform's via
# resistances, which agrees with the sign-off's. The router's own read up to
# 11 ps more slack than the sign-off at the tap ports.
export ECO_EXTRACT_TCL = $(PROJECT_DIR)/flow/common/extract.tcl
export ECO_EXTRACT_LEFS = $(TILE_VIEWS)/bkr_tile.lef

# Margins of the router's repair, which times on its own extraction: it read
# up to 11 ps more setup slack and 7 ps more hold slack at the tap ports than
# the extraction above
export ECO_SETUP_MARGIN = 26
export HOLD_SLACK_MARGIN = 12

# Clock tree preparation with a buffer on every data input port
export PRE_CTS_TCL = $(PROJECT_DIR)/$(GRADE_FLOW_DIR)/top_prepare_cts.tcl
export PORT_BUFFER_CELL = BUFx4f_ASAP7_75t_L

# Final rounds of OpenROAD repair on the OpenROAD extraction for the ends
# that the router's repair leaves short. The hold margin covers flat timing,
# whose timer takes the port budgets' reference register at its early
# arrival: with +5.2 ps here, sign-off read +3.8 ps of hold at the tap port
# and flat timing -0.8 ps.
export ECO_FINAL_ROUNDS = 2
export ECO_FINAL_SETUP_MARGIN = 3
export ECO_FINAL_HOLD_MARGIN = 9

# The ECO ends by buffering the input ports that a repair left bare
export ECO_PORT_BUFFER_CELL = BUFx4f_ASAP7_75t_L
