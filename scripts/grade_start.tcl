# Starting timing of the 1.15 GHz grade

# Read a setting from the environment
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {text} {
  puts "start: ERROR $text"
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

# Check the inputs
set level [setting START_LEVEL]
if {$level ni {bkr_tile bkr_top}} {
  fail "START_LEVEL is bkr_tile or bkr_top, not '$level'"
}
set mode [setting START_MODE]
if {$mode ni {func shift}} {
  fail "START_MODE is func or shift, not '$mode'"
}
set corner [setting START_CORNER]
if {$corner ni {SS FF}} {
  fail "START_CORNER is SS or FF, not '$corner'"
}
set def [need_file START_DEF]
set spef [need_file START_SPEF]
set sdc [need_file START_SDC]
set out [setting START_OUT]
if {$out eq ""} {
  fail "START_OUT is not set"
}
set block_lef ""
set block_lib ""
if {$level eq "bkr_top"} {
  set block_lef [need_file START_TILE_LEF]
  set block_lib [need_file START_TILE_LIB]
}
set started [clock seconds]
puts "start: $level, $mode at $corner"

# Read the corner's cells in the three flavours, and the tile's view at the top
set platform $::env(FLOW_HOME)/platforms/asap7
suppress_message STA 1212
set liberty_dir [file dirname $out]/liberty
file mkdir $liberty_dir
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_${corner}_nldm_2*.lib*]] {
  if {![string match *_SEQ_* $lib]} {
    read_liberty $lib
    continue
  }

  # Drop the condition of each clock gate's falling clock arc, as sign-off
  # does. With scan_en held at 1 the timer loses that arc, and with it every
  # clock edge behind a gate, so shift would time only the ungated flops.
  set stream [open $lib]
  set text [read $stream]
  close $stream
  set gates [regexp -all {cell \(ICG} $text]
  set dropped [regsub -all {(timing_type : combinational_fall;\n)[ \t]*when : "\(ENA\) \+ \(!ENA \* SE\)";\n} $text {\1} text]
  if {$gates == 0 || $dropped != $gates} {
    fail "$lib: $dropped gate conditions dropped for $gates clock gates"
  }
  set copy $liberty_dir/[file tail $lib]
  set stream [open $copy.[pid] w]
  puts -nonewline $stream $text
  close $stream
  file rename -force $copy.[pid] $copy
  read_liberty $copy
}
if {$block_lib ne ""} {
  read_liberty $block_lib
}

# Read the routed layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {$block_lef ne ""} {
  read_lef $block_lef
}
read_def $def
set design [[ord::get_db_block] getName]
if {$design ne $level} {
  fail "$def holds $design, not $level"
}

# Read the parasitics, then the mode's constraints with the clock tree built
read_spef $spef
set clock_tree_built 1
source $sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}

# Time with the checks that sign-off turns on
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Read the parasitics again, as sign-off does. The port budgets' arrival
# query reduces each net before the constraints set the port loads, and the
# timer keeps that model until the parasitics are read anew.
read_spef $spef
set_cmd_units -time ps -capacitance fF
puts "start: read the layout, parasitics and constraints, [expr {[clock seconds] - $started}] s"

# Count the logic cells by flavour, leaving out taps, fill, decap and tiles
set counts [dict create SLVT 0 LVT 0 RVT 0 other 0 physical 0 block 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr counts block
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    dict incr counts physical
  } elseif {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> vt]} {
    dict incr counts [dict get {SL SLVT L LVT R RVT} $vt]
  } else {
    dict incr counts other
  }
}

# Name the unit of a pin: a tile pin, a port, or the first u_ instance on
# its path, "glue" for cells outside every unit
proc unit_of {name} {
  if {[regexp {^(u_tile_[0-9]+)/} $name]} {
    return tile
  }
  if {![string match */* $name]} {
    return port
  }
  if {[regexp {(?:^|\.)(u_[A-Za-z0-9_]+)} $name -> unit]} {
    return $unit
  }
  return glue
}

# Find the tile pin a path leaves by, for paths that a tile launches
proc launch_pin {path} {
  foreach point [get_property $path points] {
    set name [get_full_name [get_property $point pin]]
    if {[regexp {^u_tile_[0-9]+/} $name] && ![string match */core_clk $name]} {
      return $name
    }
  }
  return [get_full_name [get_property $path startpoint]]
}

# Classify a path of the tile by its start and end
proc tile_class {start end} {
  set start_unit [unit_of $start]
  set end_unit [unit_of $end]
  if {[regexp {^scan_in\[} $start] || [regexp {^scan_out\[} $end] || [string match */SI $end]} {
    return scan
  }
  if {$end eq "bcast_credit"} {
    return credit
  }
  if {[regexp {^bcast_} $start]} {
    return broadcast
  }
  if {[regexp {^drain_} $start] || [regexp {^drain_data\[} $end]} {
    return drain
  }
  if {[regexp {^(cfg_|tile_column)} $start]} {
    return config
  }
  if {$start_unit in {u_accum_rf u_tap_unit} && $end_unit in {u_accum_rf u_tap_unit}} {
    return update
  }
  return other
}

# Classify a path of the top by its start and end
proc top_class {start end} {
  set units [list [unit_of $start] [unit_of $end]]
  if {[regexp {^scan_in\[} $start] || [regexp {^scan_out\[} $end] || [string match */SI $end]
      || [regexp {^u_tile_[0-9]+/scan_(in|out)} $start] || [regexp {^u_tile_[0-9]+/scan_in} $end]} {
    return scan
  }
  if {[regexp {^(tap_|pix_)} $start] || [regexp {^(tap_|pix_)} $end]} {
    return ports
  }
  if {[regexp {^u_tile_[0-9]+/bcast_credit} $start]
      || [regexp {^u_broadcast\.credit} $start] || [regexp {^u_broadcast\.credit} $end]} {
    return credit
  }
  if {[regexp {^u_tile_[0-9]+/bcast_} $end] || "u_broadcast" in $units} {
    return broadcast
  }
  if {[regexp {^u_tile_[0-9]+/drain_} $start] || [regexp {^u_tile_[0-9]+/drain_} $end]
      || [unit_of $end] eq "u_drain_control"} {
    return drain
  }
  if {[regexp {^ring_} $start] || [regexp {^ring_} $end] || [regexp {^u_tile_[0-9]+/(cfg_|tile_column)} $end]
      || "u_config_fetch" in $units || "u_ring_node" in $units} {
    return config
  }
  if {"u_normalize" in $units || "u_output_fifo" in $units} {
    return normalizer
  }
  if {"u_drain_control" in $units} {
    return drain
  }
  return other
}

# Write every timed end with its class, and keep the worst end of each class
set classify [dict get {bkr_tile tile_class bkr_top top_class} $level]
set table [open $out.tsv.part w]
puts $table [join [list session $level $mode $corner] \t]
puts $table [join [list input def $def] \t]
puts $table [join [list input spef $spef] \t]
puts $table [join [list input sdc $sdc] \t]
puts $table [join [list input tile_lib [expr {$block_lib eq "" ? "-" : $block_lib}]] \t]
dict for {kind count} $counts {
  puts $table [join [list cells $kind $count] \t]
}
foreach side {max min} {
  set found 0
  foreach path [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {![string is double -strict $slack] || abs($slack) > 1e20} {
      continue
    }
    set end [get_full_name [get_property $path endpoint]]
    set start [get_full_name [get_property $path startpoint]]
    if {[regexp {^u_tile_[0-9]+/core_clk$} $start]} {
      set start [launch_pin $path]
    }
    set class [$classify $start $end]
    puts $table [join [list end $side $class [format %.3f $slack] $end $start [unit_of $start] [unit_of $end]] \t]
    if {![info exists worst($side,$class)] || $slack < [lindex $worst($side,$class) 0]} {
      set worst($side,$class) [list $slack [get_property $path endpoint]]
    }
    incr found
  }
  puts $table [join [list worst $side [format %.3f [worst_slack -$side]]] \t]
  puts $table [join [list tns $side [format %.3f [total_negative_slack -$side]]] \t]
  puts "start: $side, $found timed ends, worst [format %.1f [worst_slack -$side]] ps,\
 total negative [format %.1f [total_negative_slack -$side]] ps"
}

# Report the worst path of each class, setup at SS and hold at FF
set side [expr {$corner eq "SS" ? "max" : "min"}]
set report [open $out.rpt w]
puts $report "$level, $mode at $corner, worst [expr {$side eq "max" ? "setup" : "hold"}] path of each class"
puts $report "Parasitics: $spef"
puts $report "Constraints: $sdc"
close $report
foreach key [lsort [array names worst $side,*]] {
  lassign $worst($key) slack pin
  set class [lindex [split $key ,] 1]
  set report [open $out.rpt a]
  puts $report "\n=== class $class, [format %.1f $slack] ps"
  close $report
  report_checks -path_delay $side -to $pin -format full_clock_expanded -fields {fanout cap slew} -digits 1 >> $out.rpt
}

puts $table [join [list done [expr {[clock seconds] - $started}]] \t]
close $table
file rename -force $out.tsv.part $out.tsv
puts "start: wrote $out.tsv and $out.rpt, [expr {[clock seconds] - $started}] s"
