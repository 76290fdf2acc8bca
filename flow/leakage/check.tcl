# Leakage ECO: timing check of one corner and mode

source [file dirname [info script]]/leakage.tcl
set corner [setting LEAK_CORNER SS]
read_corner $corner
read_routed [need_file LEAK_DB] [need_file LEAK_SDC] [need_file LEAK_SPEF]
set label [setting LEAK_LABEL [file tail [setting LEAK_DB]]]
set design [[ord::get_db_block] getName]
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set slews [sta::max_slew_violation_count]
set caps [sta::max_capacitance_violation_count]
puts [format "leak: check %s %s, %s at %s: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance limits" \
  $design $label [file rootname [file tail [setting LEAK_SDC]]] $corner $setup $hold $slews $caps]
set failed 0
set setup_min [setting LEAK_SETUP_MIN]
if {$setup_min ne "" && $setup < $setup_min} {
  puts [format "leak: FAIL setup %.1f ps is below %.1f ps" $setup $setup_min]
  report_checks -path_delay max -format full_clock_expanded -fields {slew cap input_pins} -digits 1
  set failed 1
}
set hold_min [setting LEAK_HOLD_MIN]
if {$hold_min ne "" && $hold < $hold_min} {
  puts [format "leak: FAIL hold %.1f ps is below %.1f ps" $hold $hold_min]
  report_checks -path_delay min -format full_clock_expanded -fields {slew cap input_pins} -digits 1
  set failed 1
}
set limits_max [setting LEAK_LIMITS_MAX 0]
if {$slews + $caps > $limits_max} {
  puts "leak: FAIL [expr {$slews + $caps}] pins over a slew or capacitance limit, more than $limits_max"
  report_check_types -max_slew -max_capacitance -violators
  set failed 1
}
if {$failed} {
  exit 1
}
puts "leak: check passed"
