# Top level of the 1.15 GHz grade: placement settings on top of the part's
# (flow/top/config.mk)

# A guide for the tap port's registers at the west pins
export POST_TAPCELL_TCL = $(PROJECT_DIR)/$(GRADE_FLOW_DIR)/top_regions.tcl
export SPINE_TAP_CELLS = u_input_fifo.beat_data* u_input_fifo.valid_at_pin* u_input_fifo.ready_at_pin* u_input_fifo.ready_q*
export SPINE_TAP_UTILIZATION = 0.5
