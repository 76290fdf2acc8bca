# Hand-off views read back in sta

proc fail {message} {
  puts "check: FAIL $message"
  exit 1
}

set folder $::env(CHECK_FOLDER)
set task $::env(CHECK_TASK)

# Open one Liberty file alone
if {$task eq "liberty"} {
  if {[catch {read_liberty $::env(CHECK_LIB)} message]} {
    fail "$::env(CHECK_LIB) does not read: $message"
  }
  set cells [get_lib_cells */*]
  if {[llength $cells] != 1} {
    fail "$::env(CHECK_LIB) holds [llength $cells] cells, not one"
  }
  set cell [lindex $cells 0]
  puts "check: $::env(CHECK_LIB) has [get_full_name $cell] with [llength [get_lib_pins [get_full_name $cell]/*]] pins"
  exit 0
}

# Time a level in one mode from the hand-off alone, at one corner
set level $::env(CHECK_LEVEL)
set corner $::env(CHECK_CORNER)
foreach lib [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_${corner}_nldm_2*.lib*] {
  read_liberty $lib
}
if {$level eq "bkr_top"} {
  read_liberty $folder/bkr_tile_$corner.lib
}
read_verilog $folder/$level.v
if {[catch {link_design $level} message]} {
  fail "$level.v does not link: $message"
}
puts "check: reading $level.$::env(CHECK_MODE).sdc"
if {[catch {read_sdc $folder/$level.$::env(CHECK_MODE).sdc} message]} {
  fail "$level.$::env(CHECK_MODE).sdc does not read: $message"
}
puts "check: SDC read"
read_spef $folder/${level}_$corner.spef
report_parasitic_annotation
check_setup -verbose
report_worst_slack -max
report_worst_slack -min
puts "check: done"
