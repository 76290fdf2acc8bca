# Routed netlist of a level at its corners

# Read the cells of each corner and, at the top, the tile's model of the
# same corner. With one corner there is no corner name to give.
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
set corners $::env(HANDOFF_CORNERS)
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set libs [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_${corner}_nldm_2*.lib*]
  if {[info exists ::env(HANDOFF_TILE_LIB)]} {
    lappend libs [string map [list %C $corner] $::env(HANDOFF_TILE_LIB)]
  }
  foreach lib $libs {
    if {[llength $corners] > 1} {
      read_liberty -corner $corner $lib
    } else {
      read_liberty $lib
    }
  }
}

# Link the routed netlist on the kit's LEF and the tile's abstract
foreach lef [concat [glob $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_*.lef] \
  [glob $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_{L,R,SL}_1x_*.lef] $::env(HANDOFF_LEFS)] {
  read_lef $lef
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_TOP)

# Read the sign-off extraction of each corner: path with %C for the corner
proc read_corner_parasitics {pattern} {
  foreach corner $::corners {
    set spef [string map [list %C $corner] $pattern]
    if {[llength $::corners] > 1} {
      read_spef -corner $corner $spef
    } else {
      read_spef $spef
    }
  }
  report_parasitic_annotation
}
