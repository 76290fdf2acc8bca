# Register file fence after the clock tree

# Put the register file fence back where the floorplan had it, if it was
# lifted. Clock, repair and hold buffers that stand inside it join its
# group, because they serve the register file and would otherwise be pushed
# out over long wires. Cells from synthesis that strayed inside while it was
# lifted move out at the next legalization.
proc close_rf_fence {} {
  set block [ord::get_db_block]
  set region [$block findRegion rf_fence]
  if {$region eq "NULL"} {
    set box {}
    foreach side {xMin yMin xMax yMax} {
      set property [odb::dbIntProperty_find $block rf_fence_$side]
      if {$property eq "NULL"} {
        error "the register file fence's outline was not kept"
      }
      lappend box [$property getValue]
    }
    set region [odb::dbRegion_create $block rf_fence]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region {*}$box
    odb::dbGroup_create $region rf_group
  }
  set group [$block findGroup rf_group]
  set outline [lindex [$region getBoundaries] 0]
  lassign [list [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]] x_low y_low x_high y_high

  set members 0
  set joined 0
  set strays 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match "$::env(TILE_RF_INSTANCE).*" $name]} {
      if {[$inst getGroup] eq "NULL"} {
        $group addInst $inst
      }
      incr members
      continue
    }
    if {[$inst getGroup] ne "NULL"} {
      continue
    }
    if {[[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set bbox [$inst getBBox]
    set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
    set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
    if {$x <= $x_low || $x >= $x_high || $y <= $y_low || $y >= $y_high} {
      continue
    }
    if {[string first . $name] >= 0 || [regexp {^_[0-9]+_$} $name]} {
      incr strays
    } else {
      $group addInst $inst
      incr joined
    }
  }
  puts "fence: $members register file cells and $joined added cells inside, $strays other cells move out"
}
