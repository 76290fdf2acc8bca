# Leakage ECO: views of the swapped database

source [file dirname [info script]]/leakage.tcl
set db [need_file LEAK_DB]
set out [file dirname $db]
read_db $db
write_def $out/6_final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/6_final.v
if {[setting LEAK_EXTRACT 0]} {
  source $::platform/setRC.tcl
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $out/6_final.spef
}
puts "leak: wrote $out/6_final.def and 6_final.v"
