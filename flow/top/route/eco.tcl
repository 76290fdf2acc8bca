# Timing ECO on the routed top

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set spef $::env(ECO_RESULTS)/eco.spef
define_process_corner -ext_model_index 0 X

# Extract the routed wires and annotate every corner with them, since one
# read_spef annotates only the first corner
proc extract_all_corners {spef} {
  if {[info exists ::env(ECO_EXTRACT_TCL)] && $::env(ECO_EXTRACT_TCL) ne ""} {
    extract_openroad $spef
  } else {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
  }
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# Extract in OpenROAD from a DEF of the database, with the platform's via
# resistances, since that extraction agrees with the sign-off's
proc extract_openroad {spef} {
  set def [file rootname $spef].def
  write_def $def
  set ::env(EXTRACT_DEF) $def
  set ::env(EXTRACT_SPEF) $spef
  set ::env(EXTRACT_LEFS) $::env(ECO_EXTRACT_LEFS)
  exec openroad -exit -no_init $::env(ECO_EXTRACT_TCL) >@ stdout 2>@ stderr
}

# Count the data input ports that fan out to more than one pin with no
# buffer between, and buffer them where asked. A repair at global route
# moved the reset synchronizer's flops back onto core_rst_n beside a new
# inverter, which sign-off's port buffer check fails.
proc buffer_input_ports {{insert 1}} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set buffered 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}
        || [$bterm getName] in $clock_ports} {
      continue
    }
    if {[llength [$net getITerms]] < 2} {
      continue
    }
    if {$insert} {
      insert_buffer -net [$net getName] -buffer_cell $::env(ECO_PORT_BUFFER_CELL) \
        -buffer_name eco_port_buffer -net_name eco_port_net
      puts "eco: port [$bterm getName] buffered"
    }
    incr buffered
  }
  return $buffered
}

# Print the worst setup and hold slack and return the failing ends
proc failing_ends {} {
  set setup [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
  set hold [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
  puts [format "eco: setup %.1f ps at %d ends, hold %.1f ps at %d ends, %d slew and %d capacitance limits" \
    [worst_slack -max] [llength $setup] [worst_slack -min] [llength $hold] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  return [expr {[llength $setup] + [llength $hold] + [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

# Repair what fails and route it again. With timing 0 the round repairs
# only the slew of the nets over the limit, with ports it buffers the bare
# input ports too.
proc eco_round {block spef timing} {
  # Note each cell's master and place before the repair
  remove_fillers
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }

  # Repair the slew of the nets that miss the limit, and of no other. A
  # repair of every net would buffer the long spine nets too, and the router
  # would then have to start nearly afresh. The scan enable tree is among
  # them, since its routed leaves miss the limit at the gates they feed.
  global_route -start_incremental
  with_output_to_variable text {report_check_types -max_slew -violators}
  set slow_nets {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name]} {
      set pin [get_pins -quiet $pin_name]
      if {[llength $pin]} {
        dict set slow_nets [get_name [get_nets -of_objects $pin]] 1
      }
    }
  }
  puts "eco: [dict size $slow_nets] nets over the slew limit"
  set_dont_touch [get_nets *]
  unset_dont_touch [get_nets scan_en*]
  unset_dont_touch [get_cells scan_en_*]
  if {[dict size $slow_nets]} {
    unset_dont_touch [get_nets [dict keys $slow_nets]]
  }
  repair_design_helper
  unset_dont_touch [get_nets *]

  # Repair setup and hold with a margin for sign-off's own extraction, which
  # read setup about 17 ps worse than this one. A round for the ports only
  # buffers the input ports that a repair left bare.
  if {$timing eq "ports"} {
    buffer_input_ports
  } elseif {$timing} {
    set ::env(SETUP_SLACK_MARGIN) $::env(ECO_SETUP_MARGIN)
    repair_timing_helper -setup
    repair_timing_helper -hold -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
  }
  detailed_placement

  # Take the wires off every net of a new, resized or moved cell
  set nets [dict create]
  foreach inst [$block getInsts] {
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach net [dict values $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [dict size $nets] nets routed again"

  # Route them again, fill the rows and join the supply
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  extract_all_corners $spef
}

# Nets over the slew limit now
proc slow_net_names {} {
  with_output_to_variable text {report_check_types -max_slew -violators}
  set names [dict create]
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name]} {
      set pin [get_pins -quiet $pin_name]
      if {[llength $pin]} {
        dict set names [get_name [get_nets -of_objects $pin]] 1
      }
    }
  }
  return [dict keys $names]
}

# Least slew slack as a percentage of its limit. Sign-off's extraction reads
# slews up to 1% above this one, so the repair also runs for pins within the
# slew margin of their limit.
proc slew_headroom {} {
  with_output_to_variable text {report_check_types -max_slew}
  foreach line [split $text "\n"] {
    if {[regexp {^\S+\s+(\S+)\s+\S+\s+(\S+)\s+\((MET|VIOLATED)\)} $line -> limit slack]} {
      set headroom [expr {100.0 * $slack / $limit}]
      puts [format "eco: slew headroom %.1f%%" $headroom]
      return $headroom
    }
  }
  error "eco: no slew check in the timing report"
}

extract_all_corners $spef
if {[info exists ::env(ROUTED_REPAIR_TCL)]} {
  # The router's own repair of the routed design first, which repairs and
  # routes again in rounds and takes back a round that loses. It leaves the
  # scan enable tree's slew, which an OpenROAD round then repairs alone.
  # Nets still over the limit after that are routed again with a bound on
  # their length.
  source $::env(ROUTED_REPAIR_TCL)
  if {[failing_ends] > 0 || [slew_headroom] < $::env(ECO_SLEW_MARGIN)} {
    puts "eco: the router's repair"
    unset_dont_touch [get_nets scan_en*]
    unset_dont_touch [get_cells scan_en_*]
    remove_fillers
    routed_repair
    filler_placement $::env(FILL_CELLS)
    global_connect
    extract_all_corners $spef
  }
  for {set round 1} {$round <= $::env(ECO_ROUNDS) && [sta::max_slew_violation_count] > 0} {incr round} {
    puts "eco: slew round $round"
    eco_round $block $spef 0
  }
  set names [slow_net_names]
  if {[llength $names]} {
    remove_fillers
    reroute_bounded $names
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose
    extract_all_corners $spef
  }
} else {
  for {set round 1} {$round <= $::env(ECO_ROUNDS) && [failing_ends] > 0} {incr round} {
    puts "eco: round $round"
    eco_round $block $spef 1
  }
}

# Repair the ends that still miss on the extraction above, or whose hold
# slack is under the final margin, where the settings ask for final rounds.
# The router's repair times on its own extraction, which can leave ends a
# few ps short.
proc short_of_final_margins {} {
  return [expr {[failing_ends] > 0 || [worst_slack -min] < $::env(ECO_FINAL_HOLD_MARGIN)}]
}
if {[info exists ::env(ECO_FINAL_ROUNDS)]} {
  set ::env(ECO_SETUP_MARGIN) $::env(ECO_FINAL_SETUP_MARGIN)
  set ::env(HOLD_SLACK_MARGIN) $::env(ECO_FINAL_HOLD_MARGIN)
  for {set round 1} {$round <= $::env(ECO_FINAL_ROUNDS) && [short_of_final_margins]} {incr round} {
    puts "eco: final round $round"
    eco_round $block $spef 1
  }
}

# Buffer the input ports that a repair left bare, where the settings name a
# buffer for it. Sign-off wants a buffer between each port and its logic.
if {[info exists ::env(ECO_PORT_BUFFER_CELL)] && [buffer_input_ports 0] > 0} {
  puts "eco: port buffer round"
  eco_round $block $spef ports
}
failing_ends

# Hand the result to the final report as the fill stage of its own variant
write_db $::env(ECO_RESULTS)/6_1_fill.odb
write_sdc $::env(ECO_RESULTS)/6_1_fill.sdc
