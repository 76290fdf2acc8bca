# Timing repair and antennas at global route

# Repair slew and capacitance with a margin, then setup and hold, on the
# global routes, and route the touched nets again. Repairing the limits
# here leaves them to the routed top's ECO only where the routes differ.
if {[info exists ::env(REPAIR_SETTINGS_TCL)]} {
  source $::env(REPAIR_SETTINGS_TCL)
}
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_design -slew_margin $::env(GRT_SLEW_MARGIN) -cap_margin $::env(GRT_CAP_MARGIN)
repair_timing_helper -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt

# Repair antennas with a margin below the rules, because detailed routing
# moves wires
set violations [check_antennas]
puts "antennas: $violations nets over the rules at global route"
if {$violations > 0} {
  repair_antennas -ratio_margin 30
  check_placement -verbose
  puts "antennas: [check_antennas] nets over the rules after repair"
}

# Report timing on the global routes, setup at the slow corner and hold at the fast one
estimate_parasitics -global_routing
puts "grt: timing on global routes"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
