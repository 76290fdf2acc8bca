# Placement guides of the top, 1.15 GHz grade

source $::env(PROJECT_DIR)/flow/top/regions.tcl

# Keep the tap port's registers together at the west pins. Spread along
# 315 um of the spine, their clock came over long wires: 86 ps before the
# mean arrival at SS and 46 ps after it at FF, which took 132 ps of the
# 231 ps that the tap stream has inside the block.
set tap_cells [find_cells $::env(SPINE_TAP_CELLS)]
set tap_high [expr {$rows_left + [guide_length $tap_cells $::env(SPINE_TAP_UTILIZATION) $height]}]
make_guide spine_tap $tap_cells $rows_left $rows_bottom $tap_high $rows_top
