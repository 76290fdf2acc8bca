# Leakage ECO: views of the swapped tile

source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach lib [lsort [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_RVT_$::env(VIEW_CORNER)_nldm_2*.lib*]] {
  read_liberty $lib
}
source $::env(PROJECT_DIR)/flow/common/write_abstract.tcl
