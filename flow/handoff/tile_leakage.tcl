# A tile's hand-off Liberty at one corner: its timing view with the leakage
# of its routed netlist at that corner added

source $::env(PROJECT_DIR)/flow/handoff/load_routed.tcl
source $::env(PROJECT_DIR)/flow/handoff/leakage.tcl
if {[llength $corners] != 1} {
  error "leakage: one corner a session, not $corners"
}
set design $::env(HANDOFF_TOP)
add_cell_leakage $::env(HANDOFF_LIB) $::env(HANDOFF_OUT) $design [netlist_leakage] \
  "leakage of the routed netlist at $corners with the default switching activity, added by flow/handoff/tile_leakage.tcl"
