# Leakage ECO: leakage by kind and flavour

source [file dirname [info script]]/leakage.tcl
set corner [setting LEAK_CORNER TT]
read_corner $corner
read_routed [need_file LEAK_DB] [need_file LEAK_SDC] [setting LEAK_SPEF]
set label [setting LEAK_LABEL [file tail [setting LEAK_DB]]]
set design [[ord::get_db_block] getName]
puts "leak: $design, $label, corner $corner, default switching activity"
set total [leakage_table "leakage at $corner in uW by kind and flavour, $design, $label"]
puts [format "leak: total leakage of own cells at %s: %.4f mW" $corner [expr {$total * 1e3}]]
if {$corner eq "SS"} {
  puts [format "leak: worst setup slack %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  slack_histogram "setup slack at SS of each cell's worst path, $design, $label" [setting LEAK_SETUP_MARGIN 15]
}
if {$corner eq "FF"} {
  puts [format "leak: worst hold slack %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
