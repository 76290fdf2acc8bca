# Timing model of the routed top at one corner

# Read the routed netlist with the tiles' model of the corner, then the
# stand-alone functional SDC without its port drivers, then the sign-off
# extraction. Each corner runs in a session of its own, because with several
# corners loaded every model gets the slow clock-to-output.
source $::env(PROJECT_DIR)/flow/handoff/load_routed.tcl
if {[llength $corners] != 1} {
  error "model: one corner a session, not $corners"
}
set timing_view 1
read_sdc $::env(HANDOFF_SDC)
read_corner_parasitics $::env(HANDOFF_SPEF)

# Report slack and the clock insertion at the top's own registers
report_worst_slack -max
report_worst_slack -min
source /opt/signoff/sdc.tcl
set clock_tree_built 1
foreach clock {core_clk ring_clk} {
  puts [format "model: %s insertion at %s, mean over the registers %.1f ps" $clock $corners [mean_clock_arrival $clock]]
}

# Write the model, then add the leakage of the top's cells and of the tiles
# at this corner, which the model does not carry
set design $::env(HANDOFF_TOP)
write_timing_model -library_name ${design}_$corners -cell_name $design $::env(HANDOFF_OUT).model
source $::env(PROJECT_DIR)/flow/handoff/leakage.tcl
add_cell_leakage $::env(HANDOFF_OUT).model $::env(HANDOFF_OUT) $design [netlist_leakage] \
  "leakage of the routed netlist and its tiles at $corners with the default switching activity, added by flow/handoff/write_model.tcl"
file delete $::env(HANDOFF_OUT).model
puts "model: wrote $::env(HANDOFF_OUT)"
