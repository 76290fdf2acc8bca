# Leakage of a routed netlist at the session's one corner, and the Liberty
# attribute that carries it into a timing view

# Sum of the leakage of every instance in watts, with the default switching
# activity. A hardened tile counts with the cell_leakage_power of its view.
proc netlist_leakage {} {
  set total 0.0
  set corner [sta::cmd_corner]
  foreach inst [get_cells *] {
    set total [expr {$total + [lindex [sta::instance_power $inst $corner] 2]}]
  }
  return $total
}

# Copy a Liberty file, with cell_leakage_power in pW on the first line of
# the cell's group: source, destination, cell, leakage in watts, note
proc add_cell_leakage {source destination cell watts note} {
  set stream [open $source]
  set text [read $stream]
  close $stream
  set start -1
  foreach header [list "cell (\"$cell\")" "cell ($cell)"] {
    if {$start < 0} {
      set start [string first $header $text]
    }
  }
  if {$start < 0} {
    error "leakage: $source has no cell $cell"
  }
  if {[regexp {\mcell_leakage_power\M} $text]} {
    error "leakage: $source already has a cell_leakage_power"
  }
  set at [expr {[string first "\n" $text $start] + 1}]
  set line [format "    /* %s */\n    cell_leakage_power : %.1f;\n" $note [expr {$watts * 1e12}]]
  set stream [open $destination.part w]
  puts -nonewline $stream "[string range $text 0 [expr {$at - 1}]]$line[string range $text $at end]"
  close $stream
  file rename -force $destination.part $destination
  puts [format "leakage: %s at %.4f mW into %s" $cell [expr {$watts * 1e3}] $destination]
}
