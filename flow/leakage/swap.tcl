# Leakage ECO: threshold swap in place

source [file dirname [info script]]/leakage.tcl
set started [clock seconds]
read_corner SS
read_routed [need_file LEAK_DB_IN] [need_file LEAK_SDC] [need_file LEAK_SPEF]
set db_out [setting LEAK_DB_OUT]
set swaps_file [setting LEAK_SWAPS]
if {$db_out eq "" || $swaps_file eq ""} {
  fail "LEAK_DB_OUT and LEAK_SWAPS are needed"
}
set margin [setting LEAK_SETUP_MARGIN 20]
set thresholds [setting LEAK_THRESHOLDS {400 250 180 130 100 80 65 55 47 40 35 31 28 25 23 21 20}]
set block [ord::get_db_block]
set db [ord::get_db]

# Cells not to swap, one instance name a line
set keep [dict create]
set keep_file [setting LEAK_KEEP]
if {$keep_file ne "" && ![file readable $keep_file]} {
  fail "LEAK_KEEP: no file $keep_file"
}
if {$keep_file ne ""} {
  set stream [open $keep_file]
  foreach line [split [read $stream] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
      dict set keep $line 1
    }
  }
  close $stream
}
puts "leak: [dict size $keep] cells kept as they are from $keep_file"

proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

proc limit_violations {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

# Instances named by the pins over their slew or capacitance limit, and the
# drivers of those pins' nets
proc limit_cells {} {
  set cells [dict create]
  foreach check {-max_slew -max_capacitance} {
    with_output_to_variable text {report_check_types $check -violators}
    foreach line [split $text "\n"] {
      if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name]} {
        set pin [get_pins -quiet $pin_name]
        if {![llength $pin]} {
          continue
        }
        dict set cells [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] 1
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net]} {
          foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            dict set cells [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getName] 1
          }
        }
      }
    }
  }
  return [dict keys $cells]
}

set start_setup [ps [sta::worst_slack_cmd max]]
set start_limits [limit_violations]
puts [format "leak: start, setup %.1f ps, %d pins over a slew or capacitance limit, margin %.1f ps" \
  $start_setup $start_limits $margin]
if {$start_setup < $margin} {
  puts "leak: the start is below the margin already; ends below it are held where they are"
}

# Candidates: every cell but the clock tree, clock gates, tiles, physical
# cells and cells that the flow marked not to be touched (the top's scan
# enable trunk), by name with its odb instance
set candidates [dict create]
set kind_of [dict create]
set untouched 0
foreach inst [$block getInsts] {
  set kind [cell_kind $inst]
  if {$kind ni {sequential combinational buffer hold}} {
    continue
  }
  set name [$inst getName]
  if {[dict exists $keep $name]} {
    continue
  }
  if {[$inst isDoNotTouch]} {
    incr untouched
    continue
  }
  dict set candidates $name $inst
  dict set kind_of $name $kind
}

# The port budgets count from a reference register's clock pin, chosen at the
# mean clock arrival when the constraints were read. Its leaf net keeps its
# load, so that its arrival and with it every port budget stay where they
# were: the registers on that net keep their cells.
if {[info commands at_mean_arrival] ne ""} {
  foreach clock [all_clocks] {
    set reference [at_mean_arrival [get_name $clock]]
    set at [lsearch -exact $reference -reference_pin]
    if {$at < 0} {
      continue
    }
    set pin [lindex $reference [expr {$at + 1}]]
    set leaf [get_nets -quiet -of_objects $pin]
    set kept 0
    foreach sink [get_pins -quiet -of_objects $leaf] {
      set dbi [sta::sta_to_db_inst [get_cells -of_objects $sink]]
      if {$dbi ne "NULL" && [dict exists $candidates [$dbi getName]]} {
        dict unset candidates [$dbi getName]
        incr kept
      }
    }
    puts "leak: [get_name $clock] budgets count from [get_full_name $pin]; $kept cells on its leaf net keep their flavour"
  }
} else {
  puts "leak: the constraints name no reference register"
}
puts "leak: [dict size $candidates] cells may be swapped; $untouched marked not to be touched keep their flavour"

# A hardened block's Liberty view carries its port paths into the top, so
# there each picosecond lost at a port is lost on the top's path as well.
# With LEAK_PORT_ALLOWANCE set, every port keeps its worst slack to within
# that many ps of the start, however much it has against its budget.
set port_floor [dict create]
set allowance [setting LEAK_PORT_ALLOWANCE]
if {$allowance ne ""} {
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set slack [get_property $port slack_max]
    if {$slack ne "" && [string is double -strict $slack] && $slack < 1e20} {
      dict set port_floor [get_full_name $port] [expr {$slack - $allowance}]
    }
  }
  puts "leak: [dict size $port_floor] timed ports keep their slack to within $allowance ps"
}

# At the top the pins of the hardened tiles get a floor too: flat timing
# across the levels read up to 7 ps less on a path into a tile than the
# tile's view did. A path through a tile pin keeps LEAK_BLOCK_PIN_SLACK ps,
# or its slack at the start less the allowance where that is lower.
set block_floor [dict create]
set block_slack [setting LEAK_BLOCK_PIN_SLACK]
if {$allowance ne "" && $block_slack ne ""} {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin [get_pins -of_objects [sta::db_inst_to_sta $inst]] {
      if {[get_property $pin direction] ni {input output}} {
        continue
      }
      set slack [get_property $pin slack_max]
      if {$slack ne "" && [string is double -strict $slack] && $slack < 1e20} {
        dict set block_floor [get_full_name $pin] [list $pin [expr {min($slack - $allowance, $block_slack)}]]
      }
    }
  }
  if {[dict size $block_floor]} {
    puts "leak: [dict size $block_floor] timed pins of hardened tiles keep $block_slack ps, or their slack to within $allowance ps"
  }
}

# Worst paths through the ports and tile pins that fell below their floor
proc port_ends {} {
  set ends {}
  dict for {name floor} $::port_floor {
    set port [get_ports $name]
    if {[get_property $port slack_max] >= $floor} {
      continue
    }
    if {[get_property $port direction] eq "input"} {
      lappend ends {*}[find_timing_paths -from $port -group_path_count 1 -endpoint_path_count 1]
    } else {
      lappend ends {*}[find_timing_paths -to $port -group_path_count 1 -endpoint_path_count 1]
    }
  }
  dict for {name entry} $::block_floor {
    lassign $entry pin floor
    if {[get_property $pin slack_max] >= $floor} {
      continue
    }
    lappend ends {*}[find_timing_paths -through $pin -group_path_count 1 -endpoint_path_count 1]
  }
  return $ends
}

# The masters each cell had before its swaps, the latest last
set history [dict create]

proc swap_to {inst vt} {
  set name [in_flavour [[$inst getMaster] getName] $vt]
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    return 0
  }
  dict lappend ::history [$inst getName] [[$inst getMaster] getName]
  $inst swapMaster $master
  return 1
}

# Give a cell back the master it had before its last swap
proc undo_swap {inst} {
  set name [$inst getName]
  set masters [dict get $::history $name]
  $inst swapMaster [$::db findMaster [lindex $masters end]]
  if {[llength $masters] > 1} {
    dict set ::history $name [lrange $masters 0 end-1]
  } else {
    dict unset ::history $name
  }
}

# Names of the cells on a path, of the cells that load its nets and of those
# that drive its cells' other inputs
proc path_cells {end} {
  set names [dict create]
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    set dbi [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {$dbi eq "NULL"} {
      continue
    }
    dict set names [$dbi getName] path
    # Drivers of the cell's other inputs: the timer gives an output the
    # slowest slew over all of a cell's inputs, so a slower side input
    # slows the path's next stage
    if {[get_property $pin direction] eq "input"} {
      foreach side [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == input"] {
        set net [get_nets -quiet -of_objects $side]
        if {![llength $net]} {
          continue
        }
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
          set driver_inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
          if {$driver_inst ne "NULL" && ![dict exists $names [$driver_inst getName]]} {
            dict set names [$driver_inst getName] side
          }
        }
      }
    }
    if {[get_property $pin direction] eq "output"} {
      set net [get_nets -quiet -of_objects $pin]
      if {[llength $net]} {
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
          set load_inst [sta::sta_to_db_inst [get_cells -of_objects $load]]
          if {$load_inst ne "NULL" && ![dict exists $names [$load_inst getName]]} {
            dict set names [$load_inst getName] load
          }
        }
      }
    }
  }
  return $names
}

# One pass from one flavour to the next
proc swap_pass {from to} {
  global candidates thresholds margin
  set failed [dict create]
  set in_pass [dict create]
  set done 0
  foreach threshold $thresholds {
    if {$threshold < $margin} {
      continue
    }
    # Swap every cell of the flavour whose worst path has the slack, all
    # taken from the timing before the batch
    set chosen {}
    dict for {name inst} $candidates {
      if {[dict exists $failed $name] || [flavour [[$inst getMaster] getName]] ne $from} {
        continue
      }
      set slack [cell_slack [sta::db_inst_to_sta $inst]]
      if {$slack ne "" && $slack < $threshold} {
        continue
      }
      lappend chosen $name $inst
    }
    set batch [dict create]
    foreach {name inst} $chosen {
      if {[swap_to $inst $to]} {
        dict set batch $name $inst
        dict set in_pass $name $inst
      }
    }

    # Undo swaps until no end is below the margin and no pin is over a
    # limit. On each such path the cells of this batch go back first; where
    # it has none, those of the pass's earlier batches on the path, on its
    # nets' loads or at its cells' other inputs, whose pin loads and slews
    # add up.
    set undone 0
    for {set round 0} {$round < 100} {incr round} {
      set undo [dict create]
      foreach end [concat [find_timing_paths -path_delay max -slack_max $margin -group_path_count 1000000 -endpoint_path_count 1] \
        [port_ends]] {
        set cells [path_cells $end]
        set found 0
        dict for {name role} $cells {
          if {$role eq "path" && [dict exists $batch $name]} {
            dict set undo $name 1
            set found 1
          }
        }
        if {!$found} {
          dict for {name role} $cells {
            if {[dict exists $in_pass $name]} {
              dict set undo $name 1
            }
          }
        }
      }
      if {[limit_violations] > $::start_limits} {
        foreach name [limit_cells] {
          if {[dict exists $in_pass $name]} {
            dict set undo $name 1
          }
        }
      }
      if {![dict size $undo]} {
        break
      }
      foreach name [dict keys $undo] {
        undo_swap [dict get $in_pass $name]
        dict unset batch $name
        dict unset in_pass $name
        dict set failed $name 1
        incr undone
      }
    }
    if {[setting LEAK_DEBUG] ne "" && [ps [sta::worst_slack_cmd max]] < $margin} {
      set end [lindex [find_timing_paths -path_delay max -group_path_count 1] 0]
      puts "leak: debug worst end [get_full_name [get_property $end endpoint]] [get_property $end slack]"
      report_checks -to [get_property $end endpoint] -format full_clock_expanded -digits 1 -fields {cap slew}
      dict for {name role} [path_cells $end] {
        if {[dict exists $::history $name]} {
          puts "leak: debug $role $name [dict get $::history $name] now [[[ord::get_db_block] findInst $name] getMaster] getName]"
        }
      }
    }
    puts [format "leak: %s to %s at %4d ps: %6d swapped, %5d undone, setup %.1f ps, %d over limits, %d s" \
      [dict get $::flavour_name $from] [dict get $::flavour_name $to] $threshold [dict size $batch] $undone \
      [ps [sta::worst_slack_cmd max]] [limit_violations] [expr {[clock seconds] - $::started}]]
  }
  return [dict size $in_pass]
}

set first [swap_pass SL L]
set second [swap_pass L R]

# An end that the later pass brought more than a picosecond below the margin
# through the loads of its nets gets the swaps on its path and loads undone,
# one step at a time. Swapped registers load the clock tree's leaves a little
# less, which moves some clock arrivals by a fraction of a picosecond; no
# undo on the data path answers that.
set cleaned 0
for {set round 0} {$round < 100} {incr round} {
  set undo [dict create]
  foreach end [concat [find_timing_paths -path_delay max -slack_max [expr {$margin - 1}] -group_path_count 1000000 \
    -endpoint_path_count 1] [port_ends]] {
    dict for {name role} [path_cells $end] {
      if {[dict exists $history $name]} {
        dict set undo $name 1
      }
    }
  }
  if {![dict size $undo]} {
    break
  }
  foreach name [dict keys $undo] {
    undo_swap [dict get $candidates $name]
    incr cleaned
  }
}
puts [format "leak: %d swaps undone at the end, setup %.1f ps" $cleaned [ps [sta::worst_slack_cmd max]]]

# Record each swap with the release's master
file mkdir [file dirname $swaps_file]
set stream [open $swaps_file w]
puts $stream "# instance kind release_master eco_master, written by flow/leakage/swap.tcl"
set by_kind [dict create]
foreach name [lsort [dict keys $history]] {
  set inst [dict get $candidates $name]
  set now [[$inst getMaster] getName]
  set was [lindex [dict get $history $name] 0]
  set kind [dict get $kind_of $name]
  dict incr by_kind "$kind [dict get $::flavour_name [flavour $was]] to [dict get $::flavour_name [flavour $now]]"
  puts $stream "$name $kind $was $now"
}
close $stream
puts "leak: cells swapped by kind, from the release's flavour to the ECO's:"
foreach key [lsort [dict keys $by_kind]] {
  puts [format "  %-36s %6d" $key [dict get $by_kind $key]]
}
puts [format "leak: end, setup %.1f ps, %d pins over a slew or capacitance limit, %d s" \
  [ps [sta::worst_slack_cmd max]] [limit_violations] [expr {[clock seconds] - $started}]]
file mkdir [file dirname $db_out]
write_db $db_out
