# Routed repair of the top

# Repair setup, hold, slew and capacitance on extracted wires in rounds. The
# router routes each round again, takes back a round that loses, and moves
# late nets that went round the crowded spine onto shorter ways.
proc routed_repair {} {
  repair_routed_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
    -extract_args [list -ext_model_file $::env(RCX_RULES)] -all_gains \
    -hold_args [list -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)] \
    -design_args [list -slew_margin $::env(ECO_SLEW_MARGIN)]
}

# Route again the given nets, each bounded to twice its pins' half perimeter
# and 10 um. Buffers that a repair adds in the spine's crowded middle were
# routed round it, up to six times their span.
proc reroute_bounded {names} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  global_route -start_incremental
  foreach name $names {
    set net [$block findNet $name]
    set box [$net getTermBBox]
    set span [expr {double([$box xMax] - [$box xMin] + [$box yMax] - [$box yMin]) / $units}]
    set wire [$net getWire]
    set length 0.0
    if {$wire ne "NULL"} {
      set length [expr {double([$wire getLength]) / $units}]
      odb::dbWire_destroy $wire
    }
    set_net_routing -max_length [expr {2 * $span + 10}] [get_nets $name]
    puts [format "routed repair: %s routed again, %.1f um of wire for a span of %.1f um" $name $length $span]
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/routed_repair_drc.rpt -verbose 1
}
