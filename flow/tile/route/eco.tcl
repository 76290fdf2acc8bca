# Timing ECO on the routed tile

# Load the routed tile at both corners with its clock tree
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
set ::env(SETUP_SLACK_MARGIN) $::env(TILE_SETUP_MARGIN)
set ::env(HOLD_SLACK_MARGIN) $::env(TILE_HOLD_MARGIN)
set block [ord::get_db_block]
set spef $::env(ECO_RESULTS)/eco.spef

# Extract the wires and read them into each corner, because one reading
# annotates only the first corner and leaves fast-corner hold off
proc eco_extract {spef} {
  if {[info exists ::env(ECO_EXTRACT_TCL)] && $::env(ECO_EXTRACT_TCL) ne ""} {
    eco_extract_openroad $spef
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
proc eco_extract_openroad {spef} {
  set def [file rootname $spef].def
  write_def $def
  set ::env(EXTRACT_DEF) $def
  set ::env(EXTRACT_SPEF) $spef
  set ::env(EXTRACT_LEFS) $::env(ECO_EXTRACT_LEFS)
  exec openroad -exit -no_init $::env(ECO_EXTRACT_TCL) >@ stdout 2>@ stderr
}

# Count the setup and hold ends that miss, and the limits that are broken
proc eco_misses {} {
  set setup [llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
  set hold [llength [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  puts [format "eco: setup %.1f ps (%d ends), hold %.1f ps (%d ends), %d slew and %d capacitance misses" \
    [worst_slack -max] $setup [worst_slack -min] $hold $slew $capacitance]
  return [expr {$setup + $hold + $slew + $capacitance}]
}

# Note each instance's master and place, to find what a repair touched
proc eco_snapshot {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $cells
}

define_process_corner -ext_model_index 0 X
eco_extract $spef
set misses [eco_misses]

if {$misses > 0} {
  # Take the fillers out and keep every cell in place but new and resized ones
  remove_fillers
  set before [eco_snapshot $block]
  global_route -start_incremental

  # Repair limits, setup and hold on the extracted wires
  repair_design_helper
  repair_timing_helper -setup
  repair_timing_helper -hold
  source $::env(TILE_ROUTE_DIR)/fence.tcl
  close_rf_fence
  detailed_placement

  # Route again every net of a cell that is new, resized or moved
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {![dict exists $before $name] || [dict get $before $name] ne $now} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched [$net getName] $net
        }
      }
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $touched] nets to route again"
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1

  # Fill the rows again and join the new cells to the supply
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  puts "eco: [check_antennas] nets over the antenna rules"

  eco_extract $spef
  eco_misses
}

# Hand the result to the final report as the fill stage of its own variant
write_db $::env(ECO_RESULTS)/6_1_fill.odb
write_sdc $::env(ECO_RESULTS)/6_1_fill.sdc
