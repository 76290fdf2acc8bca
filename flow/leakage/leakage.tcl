# Leakage ECO: shared procedures

# Read a setting from the environment
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# A dictionary's value, or a default where the key is missing
proc dget {dict key default} {
  if {[dict exists $dict $key]} {
    return [dict get $dict $key]
  }
  return $default
}

proc fail {text} {
  puts "leak: ERROR $text"
  exit 1
}

proc need_file {name} {
  set path [setting $name]
  if {$path eq ""} {
    fail "$name is not set"
  }
  if {![file readable $path]} {
    fail "$name: no file $path"
  }
  return $path
}

set ::platform $::env(FLOW_HOME)/platforms/asap7

# The three threshold flavours of the kit, by the suffix of a cell's name:
# SLVT, LVT and RVT from the fastest and leakiest to the slowest
set ::flavour_order {SL L R}
set ::flavour_name {SL SLVT L LVT R RVT}

# Kinds of cell, in the order of the tables
set ::kinds {sequential clock combinational buffer hold physical}
set ::kind_name {sequential "sequential" clock "clock tree and gates" combinational "combinational"
  buffer "buffers and delay cells" hold "hold buffers" physical "taps, fill and decap"}

# Read the kit's cells of one corner in every flavour, and at the top the
# tile's model of that corner (LEAK_TILE_LIB, with %C for the corner)
proc read_corner {corner} {
  source $::platform/liberty_suppressions.tcl
  foreach lib [lsort [glob $::platform/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_${corner}_nldm_2*.lib*]] {
    read_liberty $lib
  }
  set tile_lib [setting LEAK_TILE_LIB]
  if {$tile_lib ne ""} {
    set path [string map [list %C $corner] $tile_lib]
    if {![file readable $path]} {
      fail "no tile model $path"
    }
    read_liberty $path
  }
}

# Read a routed database with its constraints and parasitics. The kit's
# RVT cells join the database's libraries, since the flow read only those it
# placed.
proc read_routed {db sdc spef} {
  read_db $db
  if {[[ord::get_db] findMaster INVx2_ASAP7_75t_R] eq "NULL"} {
    read_lef -library $::platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
  }
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  if {$spef ne ""} {
    read_spef $spef
  }
}

# Flavour of a master: SL, L or R, or "" for a cell of no flavour
proc flavour {master_name} {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master_name -> vt]} {
    return $vt
  }
  return ""
}

# The same cell in another flavour
proc in_flavour {master_name vt} {
  regsub {_ASAP7_75t_(SL|L|R)$} $master_name "_ASAP7_75t_$vt" name
  return $name
}

# Kind of a placed instance. Clock tree cells drive a clock net; clock gates
# count with them. Hold buffers carry the prefix that hold repair gives.
proc cell_kind {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    return block
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    return physical
  }
  if {[regexp {^(ICG|CKINV)} $name]} {
    return clock
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        return clock
      }
    }
  }
  if {[regexp {^(SDF|DFF|DHL|DLL)} $name]} {
    return sequential
  }
  if {[regexp {^hold} [$inst getName]]} {
    return hold
  }
  if {[regexp {^(BUF|HB)} $name]} {
    return buffer
  }
  return combinational
}

# Worst setup slack through an instance in ps: the least over its signal
# pins, clock pins left out. A cell on no timed path gets "".
proc cell_slack {sta_inst} {
  set worst ""
  foreach pin [get_pins -of_objects $sta_inst] {
    if {[get_property $pin direction] ni {input output}} {
      continue
    }
    if {[get_property $pin is_register_clock]} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {$slack eq "" || ![string is double -strict $slack] || $slack > 1e20} {
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Leakage of one instance in watts at the session's corner
proc cell_leakage {sta_inst} {
  return [lindex [sta::instance_power $sta_inst [sta::cmd_corner]] 2]
}

# Leakage in a table by kind and flavour, printed in uW: title
proc leakage_table {title} {
  set block [ord::get_db_block]
  set sums [dict create]
  set counts [dict create]
  set blocks 0.0
  foreach inst [$block getInsts] {
    set kind [cell_kind $inst]
    set sta_inst [sta::db_inst_to_sta $inst]
    set leak [cell_leakage $sta_inst]
    if {$kind eq "block"} {
      set blocks [expr {$blocks + $leak}]
      continue
    }
    set vt [flavour [[$inst getMaster] getName]]
    if {$vt eq ""} {
      set vt none
    }
    dict set sums $kind,$vt [expr {[dget $sums $kind,$vt 0.0] + $leak}]
    dict incr counts $kind,$vt
  }
  puts "leak: $title"
  puts [format "  %-26s %8s %10s %8s %10s %8s %10s %10s" kind "SLVT" "uW" "LVT" "uW" "RVT" "uW" "total uW"]
  set totals [dict create]
  set all 0.0
  foreach kind $::kinds {
    set row [format "  %-26s" [dict get $::kind_name $kind]]
    set sum 0.0
    foreach vt $::flavour_order {
      set n [dget $counts $kind,$vt 0]
      set w [dget $sums $kind,$vt 0.0]
      append row [format " %8d %10.3f" $n [expr {$w * 1e6}]]
      set sum [expr {$sum + $w}]
      dict set totals $vt [expr {[dget $totals $vt 0.0] + $w}]
    }
    set none [dget $sums $kind,none 0.0]
    set sum [expr {$sum + $none}]
    append row [format " %10.3f" [expr {$sum * 1e6}]]
    set all [expr {$all + $sum}]
    puts $row
  }
  set row [format "  %-26s" "all own cells"]
  foreach vt $::flavour_order {
    set n 0
    foreach kind $::kinds {
      incr n [dget $counts $kind,$vt 0]
    }
    append row [format " %8d %10.3f" $n [expr {[dict get $totals $vt] * 1e6}]]
  }
  append row [format " %10.3f" [expr {$all * 1e6}]]
  puts $row
  if {$blocks > 0} {
    puts [format "  %-26s %10.3f uW (their timing models)" "hardened tiles" [expr {$blocks * 1e6}]]
  }
  return $all
}

# Setup slack at the session's corner of each cell's worst path, as a
# histogram in ps, and the ends within reach of the margin: title, margin
set ::slack_bins {-1e9 0 15 20 25 30 40 50 75 100 150 200 300 500}
proc slack_histogram {title margin} {
  set block [ord::get_db_block]
  set counts [dict create]
  set untimed 0
  foreach inst [$block getInsts] {
    set kind [cell_kind $inst]
    if {$kind in {block physical}} {
      continue
    }
    set slack [cell_slack [sta::db_inst_to_sta $inst]]
    if {$slack eq ""} {
      incr untimed
      continue
    }
    set bin 0
    foreach edge $::slack_bins {
      if {$slack >= $edge} {
        set low $edge
      }
    }
    dict incr counts $low
  }
  puts "leak: $title"
  set edges $::slack_bins
  for {set i 0} {$i < [llength $edges]} {incr i} {
    set low [lindex $edges $i]
    set high [lindex $edges [expr {$i + 1}]]
    set label [expr {$low < -1e8 ? "below 0" : ($high eq "" ? "$low ps and more" : "$low to $high ps")}]
    puts [format "  %-20s %8d" $label [dget $counts $low 0]]
  }
  puts [format "  %-20s %8d" "on no timed path" $untimed]
  set ends [find_timing_paths -path_delay max -slack_max [expr {$margin + 15}] -group_path_count 1000000 -endpoint_path_count 1]
  set below 0
  foreach end $ends {
    if {[get_property $end slack] < $margin} {
      incr below
    }
  }
  puts [format "  ends below %.0f ps: %d; ends from %.0f to %.0f ps: %d" $margin $below $margin [expr {$margin + 15}] \
    [expr {[llength $ends] - $below}]]
}
