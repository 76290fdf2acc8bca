# Setup before the clock tree

# Lift the register file fence and the tap unit columns. Clock buffers join
# no group, and the tree builder keeps them out of any region, so the
# register file's flops would get long, slow leaf wires. The fence's outline
# is kept in the database, and the repair after the tree puts it back.
# Placed cells stay where they are.
set block [ord::get_db_block]
set fence [[$block findRegion rf_fence] getBoundaries]
foreach side {xMin yMin xMax yMax} {
  odb::dbIntProperty_create $block rf_fence_$side [[lindex $fence 0] $side]
}
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
puts "cts: fence and columns lifted"

# Repair after the tree with the tile's margins
set ::env(SETUP_SLACK_MARGIN) $::env(TILE_SETUP_MARGIN)
set ::env(HOLD_SLACK_MARGIN) $::env(TILE_HOLD_MARGIN)

# Price clock wires as M5, where the tree is routed. The platform's clock
# value is over twice the resistance of M5 and inflates the tree.
set_wire_rc -clock -layer M5

# Buffer the outputs that the scan chains drive. The flow buffers ports
# before the chains are stitched, while scan_out is still tied off.
set buffered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set index [incr buffered]
  insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_L -buffer_name port_buffer_$index -net_name port_net_$index
}
puts "cts: $buffered output ports buffered"
