# Leakage ECO: registers kept for hold

source [file dirname [info script]]/leakage.tcl
read_corner FF
read_routed [need_file LEAK_DB] [need_file LEAK_SDC] [need_file LEAK_SPEF]
set bar [setting LEAK_HOLD_KEEP]
if {$bar eq ""} {
  fail "LEAK_HOLD_KEEP is not set"
}
set out [setting LEAK_KEEP_OUT]
if {$out eq ""} {
  fail "LEAK_KEEP_OUT is not set"
}
set kept {}
# Pin slacks read in the user unit, ps
set registers 0
foreach inst [all_registers -cells] {
  incr registers
  set worst ""
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] ne "input" || [get_property $pin is_register_clock]} {
      continue
    }
    set slack [get_property $pin slack_min]
    if {$slack eq "" || ![string is double -strict $slack] || $slack > 1e20} {
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst ne "" && $worst < $bar} {
    # by the database's name, as the swap reads it
    lappend kept [[sta::sta_to_db_inst $inst] getName]
  }
}
set stream [open $out.part w]
puts $stream [join [lsort $kept] \n]
close $stream
file rename -force $out.part $out
puts [format "leak: %d of %d registers have less than %s ps of hold slack at FF and keep their cells, %s" \
  [llength $kept] $registers $bar $out]
