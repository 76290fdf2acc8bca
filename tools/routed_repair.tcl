# Routed repair of the top

# Repair setup, hold, slew and capacitance on extracted wires in rounds. The
# router routes each round again, takes back a round that loses, and moves
# late nets that went round the crowded spine onto shorter ways.
repair_routed_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] -all_gains \
  -hold_args [list -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)] \
  -design_args [list -slew_margin $::env(ECO_SLEW_MARGIN)]

# Extract the result into every corner
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_RESULTS)/routed_repair.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_RESULTS)/routed_repair.spef
}

# Route again the nets that still miss the slew limit, each bounded to twice
# its pins' half perimeter and 10 um. The repair's buffers on such nets were
# routed round the spine's crowded middle, up to six times their span.
with_output_to_variable violators {report_check_types -max_slew -violators}
set slow_nets [dict create]
foreach line [split $violators "\n"] {
  if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name]} {
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin]} {
      dict set slow_nets [get_name [get_nets -of_objects $pin]] 1
    }
  }
}
if {[dict size $slow_nets]} {
  set block [ord::get_db_block]
  global_route -start_incremental
  foreach name [dict keys $slow_nets] {
    set net [$block findNet $name]
    set box [$net getTermBBox]
    set span [expr {double([$box xMax] - [$box xMin] + [$box yMax] - [$box yMin]) / [$block getDbUnitsPerMicron]}]
    set wire [$net getWire]
    set length 0.0
    if {$wire ne "NULL"} {
      set length [expr {double([$wire getLength]) / [$block getDbUnitsPerMicron]}]
      odb::dbWire_destroy $wire
    }
    set_net_routing -max_length [expr {2 * $span + 10}] [get_nets $name]
    puts [format "routed repair: %s over the slew limit, %.1f um of wire for a span of %.1f um" $name $length $span]
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/routed_repair_drc.rpt -verbose 1
}
