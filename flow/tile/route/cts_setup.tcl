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

# Buffer the outputs that the scan chains drive
source $::env(PROJECT_DIR)/flow/common/buffer_outputs.tcl
puts "cts: [buffer_scan_outputs $block] output ports buffered"
