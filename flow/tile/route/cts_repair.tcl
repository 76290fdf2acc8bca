# Repair after the clock tree

# Read the constraints again, so that the port delays count from the tree's
# mean arrival at the registers
set ::clock_tree_built 1
source $::env(TILE_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "cts: before repair"
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# Repair setup and hold at the slow and fast corners
repair_timing_helper
source $::env(TILE_ROUTE_DIR)/fence.tcl
close_rf_fence
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "cts: after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
