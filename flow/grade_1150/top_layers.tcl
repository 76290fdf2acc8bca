# Global route layers of the top, 1.15 GHz grade

source $::env(PROJECT_DIR)/flow/top/route/layers.tcl

# Keep a reserve of 0.15 on M2 and 0.05 on M4. The grade's route left one
# track over on three M2 and M4 edges among the spine's cells beside the
# south tiles, where the real tracks were free.
set_global_routing_layer_adjustment M2 0.15
set_global_routing_layer_adjustment M4 0.05

# Route the clock nets that reach a tile's clock pin at the default width and
# spacing. The tree's wider rule takes three M5 tracks at the pin, where the
# tile's pin edge leaves one, and global route overflowed there.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      $net setNonDefaultRule NULL
      incr cleared
      break
    }
  }
}
puts "layers: $cleared clock nets into the tiles routed at the default rule"
