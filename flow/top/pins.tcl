# Pin regions at the spine

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Find the spine between the two rows of tiles
set spine_bottom ""
set spine_top ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "bkr_tile"} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    if {$spine_bottom eq "" || [$box yMax] > $spine_bottom} {
      set spine_bottom [$box yMax]
    }
  } else {
    if {$spine_top eq "" || [$box yMin] < $spine_top} {
      set spine_top [$box yMin]
    }
  }
}
if {$spine_bottom eq "" || $spine_top eq ""} {
  error "the tiles must be placed before the pins"
}

# Keep pins a little inside the spine so that they clear the tiles' halos
set inset 1.0
set low [expr {$spine_bottom / double($dbu) + $inset}]
set high [expr {$spine_top / double($dbu) - $inset}]
set region [format "%.3f-%.3f" $low $high]
puts "Pins: west and east edges from y = $low to $high um"

# Find the scan ports of the chains inside the tiles of the west half. Their
# pins go on the west edge, so that no chain runs the whole spine to a pin.
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set west_scan {}
foreach port [get_ports {scan_in* scan_out*}] {
  set net [[$block findBTerm [get_name $port]] getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne "bkr_tile"} {
      continue
    }
    set box [$inst getBBox]
    if {([$box xMin] + [$box xMax]) / 2 < $middle} {
      lappend west_scan $port
    }
    break
  }
}

# Input stream, register ring, clocks, resets and the west tiles' scan on the west edge
set west_ports [concat [get_ports {tap_* ring_* core_clk core_rst_n}] $west_scan]
set_io_pin_constraint -region left:$region -pin_names $west_ports
puts "  west: [llength $west_ports] pins, [llength $west_scan] of them scan"

# Pixel output, scan enable and the other scan ports on the east edge
set east_ports {}
foreach port [get_ports {pix_* scan_*}] {
  if {[lsearch -exact $west_scan $port] < 0} {
    lappend east_ports $port
  }
}
set_io_pin_constraint -region right:$region -pin_names $east_ports
puts "  east: [llength $east_ports] pins"
