# Clock tree preparation

set block [ord::get_db_block]

# Drop the placement guides. Legalization keeps every cell outside a guide's
# group out of its rows, so clock and hold buffers for the normalizer would
# land west of its guide, far from their registers, and crowd the routing
# there. The guides have done their work by now.
set guides 0
foreach group [$block getGroups] {
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  if {$region ne "NULL"} {
    odb::dbRegion_destroy $region
  }
  incr guides
}
puts "Guides: $guides released"

# Swap the clock gates for a stronger size. The RTL's ICGx1 takes over 80 ps
# at the slow corner to drive the root of a gated branch of 250 registers.
set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
if {$gate_master eq "NULL"} {
  error "no cell $::env(CLOCK_GATE_CELL)"
}
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match ICG* [$master getName]] && $master ne $gate_master} {
    $inst swapMaster $gate_master
    incr swapped
  }
}
puts "Clock gates: $swapped swapped to $::env(CLOCK_GATE_CELL)"

# Buffer the outputs that the top's own scan chains drive
source $::env(PROJECT_DIR)/flow/common/buffer_outputs.tcl
puts "Output ports: [buffer_scan_outputs $block] buffered"
