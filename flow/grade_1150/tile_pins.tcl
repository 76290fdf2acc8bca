# Tile pins of the 1.15 GHz grade

# Keep every signal pin on the south edge, which faces the spine
set signal_pins {}
set chains [llength [get_ports {scan_in[*]}]]
foreach port [get_ports *] {
  set name [get_name $port]
  if {$name ne "core_clk" && ![string match {scan_in*} $name] && ![string match {scan_out*} $name]} {
    lappend signal_pins $name
  }
}
set_io_pin_constraint -pin_names $signal_pins -region bottom:*

# Put each chain's scan input and output in the middle of its share of the
# edge, in chain order. Stitching gives the chains stripes of flops in the
# order of their ports along the edge, and with the ports free the placer
# packed six scan inputs into the west corner, whose wires then ran along the
# edge to their stripes and overflowed global route there.
set width [lindex $::env(DIE_AREA) 2]
for {set chain 0} {$chain < $chains} {incr chain} {
  set centre [expr {($chain + 0.5) * $width / $chains}]
  set_io_pin_constraint -pin_names [list "scan_in\[$chain\]" "scan_out\[$chain\]"] \
    -region bottom:[expr {$centre - 2}]-[expr {$centre + 2}]
}

# Fix the clock pin on the M5 track nearest the middle of the edge, under the
# clock tree's root
place_pin -pin_name core_clk -layer M5 -location {32.46 0.042} -pin_size {0.024 0.084}
