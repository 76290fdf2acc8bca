# Setup slack at given ends on the flow's extraction

proc fail {text} {
  puts "correlate: ERROR $text"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc need_file {name} {
  set path [setting $name]
  if {![file readable $path]} {
    fail "$name: no file $path"
  }
  return $path
}

# Read the slow corner alone, in the flavours that the flow reads
set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_SS_nldm_2*.lib*]] {
  read_liberty $lib
}
if {[info exists ::env(CORRELATE_LIBS)]} {
  foreach lib [split [string trim $::env(CORRELATE_LIBS)]] {
    if {![file readable $lib]} {
      fail "no block model $lib"
    }
    read_liberty $lib
  }
}

# Read the database, and RVT where the database holds RVT cells as the
# leakage ECO's layouts do. For any other layout the router would mark every
# RVT cell unused for want of its LEF, and list each one.
read_db [need_file CORRELATE_DB]
if {[[ord::get_db] findMaster INVx1_ASAP7_75t_R] ne "NULL"} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_RVT_SS_nldm_2*.lib*]] {
    read_liberty $lib
  }
}

# Read the flow's extraction ahead of the constraints, since their port
# budgets count from the clock arrival on these wires
read_spef [need_file CORRELATE_SPEF]
puts "correlate: read [need_file CORRELATE_DB] with [need_file CORRELATE_SPEF]"

# Fail where a driver of a loaded net has no parasitics, as the extraction is
# then of another layout. Unloaded outputs (the CON pins of full adders) have
# no wire and are left out.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set missing {}
foreach line [split $text \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set pin [get_ports -quiet $name]
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "NULL"} {
    continue
  }
  if {![llength $net] || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  fail "[llength $missing] drivers lack parasitics, among them [lrange $missing 0 4]"
}

# Read the mode's constraints on the built tree and propagate the clocks
set ::clock_tree_built 1
read_sdc [need_file CORRELATE_SDC]
set_propagated_clock [all_clocks]
set_cmd_units -time ps
puts "correlate: read [need_file CORRELATE_SDC]"
set result [open [setting CORRELATE_RESULT] w]

# Note each clock's period and the register that its port budgets count
# from. The router picks that register by its own arrival query, which can
# name another one than the sign-off's timer does.
foreach clock [all_clocks] {
  puts $result [format "clock\t%s\t%.3f" [get_name $clock] [get_property $clock period]]
  if {[info commands at_mean_arrival] ne ""} {
    set budget [at_mean_arrival [get_name $clock]]
    set at [lsearch -exact $budget -reference_pin]
    if {$at >= 0} {
      puts $result "reference\t[get_name $clock]\t[get_full_name [lindex $budget $at+1]]"
    }
  }
}

# Time each end by its worst setup path over all path groups
set stream [open [need_file CORRELATE_ENDS]]
set names [split [string trim [read $stream]] \n]
close $stream
foreach name $names {
  set object [get_pins -quiet $name]
  if {![llength $object]} {
    set object [get_ports -quiet $name]
  }
  if {[llength $object] != 1} {
    fail "no pin or port $name in the database"
  }
  set worst ""
  foreach path [find_timing_paths -path_delay max -to $object -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  if {$worst eq ""} {
    fail "no setup path ends at $name"
  }
  puts $result [join [list slack $name [format %.3f [get_property $worst slack]] \
    [get_full_name [get_property $worst startpoint]]] \t]
}
puts "correlate: timed [llength $names] ends"

# List each cell with its master, to match the layout with the sign-off's
set count 0
foreach cell [get_cells *] {
  puts $result "cell\t[get_full_name $cell]\t[get_property $cell ref_name]"
  incr count
}
close $result
puts "correlate: listed $count cells in [setting CORRELATE_RESULT]"
