# Flat timing across the hierarchy

# Read a setting from the environment
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {text} {
  puts "flat: ERROR $text"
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

# Read the corner's Liberty in the three flavours
set corner [setting FLAT_CORNER slow]
switch -- $corner {
  slow {
    set lib_corner SS
  }
  fast {
    set lib_corner FF
  }
  default {
    fail "FLAT_CORNER is slow or fast, not $corner"
  }
}
set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_${lib_corner}_nldm_2*.lib*] {
  read_liberty $lib
}

# Estimate one placed level and write its SPEF, then stop
# The flat session links from Liberty alone and has no placement, so a
# placed level gets its estimate in a session of its own.
set estimate_def [setting FLAT_ESTIMATE_DEF]
if {$estimate_def ne ""} {
  set estimate_spef [setting FLAT_ESTIMATE_SPEF]
  if {$estimate_spef eq ""} {
    fail "FLAT_ESTIMATE_SPEF is not set"
  }
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  foreach lef [setting FLAT_ESTIMATE_LEF] {
    read_lef $lef
  }
  read_def [need_file FLAT_ESTIMATE_DEF]
  source $platform/setRC.tcl
  file mkdir [file dirname $estimate_spef]
  estimate_parasitics -placement -spef_file $estimate_spef
  puts "flat: estimated parasitics of $estimate_def in $estimate_spef"
  exit 0
}

# Check the inputs
set mode [setting FLAT_MODE func]
set top_netlist [need_file FLAT_TOP_NETLIST]
set tile_netlist [need_file FLAT_TILE_NETLIST]
set top_spef [need_file FLAT_TOP_SPEF]
set tile_spef [need_file FLAT_TILE_SPEF]
set sdc [setting FLAT_SDC constraints/bkr_top.$mode.sdc]
if {![file readable $sdc]} {
  fail "no constraints for mode $mode: $sdc"
}
set parasitics [setting FLAT_PARASITICS extracted]
set report_file [setting FLAT_REPORT build/flat/${mode}_$corner.rpt]
set result_file [setting FLAT_RESULT [file rootname $report_file].txt]
set started [clock seconds]

# Link the top with the tile netlist in every tile instance
read_verilog $top_netlist
read_verilog $tile_netlist
if {![link_design -no_black_boxes bkr_top]} {
  fail "bkr_top did not link from $top_netlist and $tile_netlist"
}
set tiles [lsort -dictionary [lmap tile [get_cells -filter "ref_name == bkr_tile" u_tile_*] {get_full_name $tile}]]
if {![llength $tiles]} {
  fail "no instance of bkr_tile in $top_netlist"
}
foreach tile $tiles {
  if {![llength [get_cells $tile/*]]} {
    fail "$tile holds no cells, so the tile netlist $tile_netlist did not link into it"
  }
}
puts "flat: linked bkr_top with [llength $tiles] tiles, [llength [get_cells -hierarchical *]] cells"

# Read the top's parasitics, then each tile copy's under its instance
read_spef $top_spef
foreach tile $tiles {
  read_spef -path $tile $tile_spef
}
puts "flat: read parasitics, [expr {[clock seconds] - $started}] s"

# Read the mode's constraints and propagate the clocks
# With a clock tree the SDC's port budgets count from the mean register
# arrival, which walks every register and takes minutes on the flat design.
# Placed levels have no tree yet, so their clocks can be kept ideal.
set clocks [setting FLAT_CLOCKS propagated]
if {$clocks ni {propagated ideal}} {
  fail "FLAT_CLOCKS is propagated or ideal, not $clocks"
}
if {$parasitics eq "extracted"} {
  set clock_tree_built 1
}
read_sdc $sdc
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}
puts "flat: read $sdc, [expr {[clock seconds] - $started}] s"

# Name the level of a pin
proc level_of {name} {
  if {[regexp {^(u_tile_[0-9]+)/} $name -> tile]} {
    return $tile
  }
  return top
}

# Summarize the worst paths of one side
proc worst_paths {report side} {
  set paths [find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
  set paths [lsort -command {apply {{first second} {
    expr {[get_property $first slack] < [get_property $second slack] ? -1 : 1}
  }}} $paths]
  puts $report [format "%9s  %-9s  %-9s  %s" slack from to "startpoint -> endpoint"]
  foreach path [lrange $paths 0 9] {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts $report [format "%9.1f  %-9s  %-9s  %s -> %s" [get_property $path slack] [level_of $start] [level_of $end] $start $end]
  }
  return [lindex $paths 0]
}

# Measure the clock arrival at sampled registers, tile against top
# report_arrival is the one public way to a clock pin's arrival in the
# router, at a few milliseconds a pin, so each level gives a sample.
proc arrival_spread {report sample} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    dict lappend pins [level_of [get_full_name $pin]] $pin
  }
  set found {}
  dict for {level members} $pins {
    set step [expr {max(1, [llength $members] / $sample)}]
    for {set index 0} {$index < [llength $members]} {incr index $step} {
      set pin [lindex $members $index]
      with_output_to_variable text [list report_arrival $pin]
      if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
        continue
      }
      set group [expr {$level eq "top" ? "top" : "tiles"}]
      dict lappend found $clock,$group [expr {($early + $late) / 2}]
    }
  }
  puts $report [format "%-9s  %-6s  %7s  %8s  %8s  %8s" clock level sampled min mean max]
  set means {}
  set spreads {}
  foreach clock [lsort -unique [lmap key [dict keys $found] {lindex [split $key ,] 0}]] {
    set all {}
    foreach group {top tiles} {
      if {![dict exists $found $clock,$group]} {
        continue
      }
      set times [dict get $found $clock,$group]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      dict set means $clock $group $mean
      puts $report [format "%-9s  %-6s  %7d  %8.1f  %8.1f  %8.1f" $clock $group [llength $times] \
        [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
      lappend all {*}$times
    }
    set spread [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]
    set offset "-"
    if {[dict exists $means $clock top] && [dict exists $means $clock tiles]} {
      set offset [format %.1f [expr {[dict get $means $clock tiles] - [dict get $means $clock top]}]]
    }
    puts $report "$clock: spread [format %.1f $spread] ps over the sampled registers, tile mean minus top mean $offset ps"
    dict set spreads $clock $spread
  }
  return $spreads
}

# Write the report
file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report "Flat timing of bkr_top, mode $mode, corner $corner ($lib_corner, LVT, RVT and SLVT), $clocks clocks"
if {$parasitics eq "extracted"} {
  puts $report "Parasitics: extracted SPEF of both levels"
} else {
  puts $report "Parasitics: $parasitics, no extracted SPEF given"
}
puts $report "Top netlist: $top_netlist"
puts $report "Tile netlist: $tile_netlist, in [llength $tiles] instances"
puts $report "Top SPEF: $top_spef"
puts $report "Tile SPEF: $tile_spef"
puts $report "Constraints: $sdc"
puts $report ""

set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
puts $report [format "%-22s  %9s  %9s" "" setup hold]
puts $report [format "%-22s  %9.1f  %9.1f" "worst slack (ps)" $setup_wns $hold_wns]
puts $report [format "%-22s  %9.1f  %9.1f" "total negative (ps)" $setup_tns $hold_tns]
puts $report ""

puts $report "Clock arrival at the registers (ps)"
set spreads {}
if {$clocks eq "propagated"} {
  set spreads [arrival_spread $report [setting FLAT_ARRIVAL_SAMPLE 200]]
} else {
  puts $report "not measured, the clocks are ideal"
}
puts $report ""

puts $report "Ten worst setup paths"
set worst(max) [worst_paths $report max]
puts $report ""
puts $report "Ten worst hold paths"
set worst(min) [worst_paths $report min]
puts $report ""
close $report

# Add the worst path of each side in full
foreach side {max min} {
  if {$worst($side) ne ""} {
    report_checks -path_delay $side -to [get_property $worst($side) endpoint] -format full_clock_expanded \
      -fields {fanout} -digits 1 >> $report_file
  }
}

# Write one row for the summary table
set core_spread [expr {[dict exists $spreads core_clk] ? [format %.1f [dict get $spreads core_clk]] : "-"}]
set result [open $result_file w]
puts $result [format "%-6s  %-5s  %9.1f  %12.1f  %9.1f  %12.1f  %10s  %s" $mode $corner \
  $setup_wns $setup_tns $hold_wns $hold_tns $core_spread "$parasitics, $clocks"]
close $result
puts "flat: $mode $corner setup [format %.1f $setup_wns] ps (TNS [format %.1f $setup_tns]),\
 hold [format %.1f $hold_wns] ps (TNS [format %.1f $hold_tns]), [expr {[clock seconds] - $started}] s, report in $report_file"
