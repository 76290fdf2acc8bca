# Tile pins of the 1.15 GHz grade

# Keep every signal pin on the south edge, which faces the spine
set signal_pins {}
foreach port [get_ports *] {
  set name [get_name $port]
  if {$name ne "core_clk"} {
    lappend signal_pins $name
  }
}
set_io_pin_constraint -pin_names $signal_pins -region bottom:*

# Fix the clock pin on the M5 track nearest the middle of the edge, under the
# clock tree's root
place_pin -pin_name core_clk -layer M5 -location {32.46 0.042} -pin_size {0.024 0.084}
