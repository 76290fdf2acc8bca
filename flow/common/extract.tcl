# Extraction of a routed DEF

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "extract: ERROR $name is not set"
    exit 1
  }
  return $::env($name)
}

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef -library $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
# Read the hardened blocks' abstracts, where the level has any
set block_lefs [expr {[info exists ::env(EXTRACT_LEFS)] ? $::env(EXTRACT_LEFS) : ""}]
foreach lef [split [string trim $block_lefs]] {
  read_lef $lef
}
read_def [setting EXTRACT_DEF]

set stream [open $platform/setRC.tcl]
set cuts 0
foreach line [split [read $stream] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohms * 1000.0}]
    incr cuts
  }
}
close $stream
if {$cuts == 0} {
  puts "extract: ERROR no via resistance found in $platform/setRC.tcl"
  exit 1
}
puts "extract: $cuts cut layers given the platform's via resistance"

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef [setting EXTRACT_SPEF]
puts "extract: wrote [setting EXTRACT_SPEF]"
