# Placement guides in the spine

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Find the spine from its rows
set rows_left ""
set rows_right ""
set rows_bottom ""
set rows_top ""
foreach row [$block getRows] {
  set box [$row getBBox]
  if {$rows_left eq "" || [$box xMin] < $rows_left} {
    set rows_left [$box xMin]
  }
  if {$rows_right eq "" || [$box xMax] > $rows_right} {
    set rows_right [$box xMax]
  }
  if {$rows_bottom eq "" || [$box yMin] < $rows_bottom} {
    set rows_bottom [$box yMin]
  }
  if {$rows_top eq "" || [$box yMax] > $rows_top} {
    set rows_top [$box yMax]
  }
}

# Find the instances that match any of the patterns
proc find_cells {patterns} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend cells $inst
        break
      }
    }
  }
  if {![llength $cells]} {
    error "no instance matches $patterns"
  }
  return $cells
}

# Put the cells into a guide
proc make_guide {name cells x_low y_low x_high y_high} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x_low $y_low $x_high $y_high
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $group addInst $inst
  }
  puts [format "Guide %s: %d cells from x = %.1f to %.1f um" $name [llength $cells] \
    [expr {$x_low / double($dbu)}] [expr {$x_high / double($dbu)}]]
}

# Keep the registers that drive the tiles' configuration pins in the middle
# of the spine. The tiles give these static wires less than half a period,
# which does not reach from the west end to the east tiles.
set cells [find_cells $::env(SPINE_CENTRE_CELLS)]
set half_width [expr {round($::env(SPINE_CENTRE_WIDTH) * $dbu / 2)}]
set centre [expr {($rows_left + $rows_right) / 2}]
make_guide spine_centre $cells [expr {$centre - $half_width}] $rows_bottom [expr {$centre + $half_width}] $rows_top

# Length of spine that cells take at a utilization
proc guide_length {cells utilization height} {
  set area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return [expr {round($area / $height / $utilization)}]
}

# Keep the normalizer, the composite and the output FIFO in one block at the
# pixel port, with the drain bus register along its west edge, so that the
# drain bus ends where the normalizer starts.
set height [expr {$rows_top - $rows_bottom}]
set utilization $::env(SPINE_EAST_UTILIZATION)
set east_cells [find_cells $::env(SPINE_EAST_CELLS)]
set drain_cells [find_cells $::env(SPINE_DRAIN_CELLS)]
set east_high [expr {$rows_right - round($::env(SPINE_EAST_MARGIN) * $dbu)}]
set east_low [expr {$east_high - [guide_length $east_cells $utilization $height]}]
set drain_low [expr {$east_low - [guide_length $drain_cells $::env(SPINE_DRAIN_UTILIZATION) $height]}]
make_guide spine_east $east_cells $east_low $rows_bottom $east_high $rows_top
make_guide spine_drain $drain_cells $drain_low $rows_bottom $east_low $rows_top
