# Magnitude sign bit equivalence

yosys -import

set sources {rtl/bkr_pkg.sv tests/reset/ICGx1_ASAP7_75t_L.sv rtl/bkr_clock_gate.sv}
set gate_file $::env(EQUIVALENCE_GATE)

# Elaborate the RTL slice buffer as the reference
puts "equivalence: reading rtl/bkr_slice_buffer.sv"
yosys read_slang -D FORMAL --top bkr_slice_buffer {*}$sources rtl/bkr_slice_buffer.sv
yosys proc
yosys flatten
yosys async2sync
yosys rename bkr_slice_buffer gold
yosys design -stash gold

# Elaborate the edited copy
puts "equivalence: reading $gate_file"
yosys read_slang -D FORMAL --top bkr_slice_buffer {*}$sources $gate_file
yosys proc
yosys flatten
yosys async2sync
yosys rename bkr_slice_buffer gate
yosys design -copy-from gold -as gold gold

# Match the two by signal name and prove every match
yosys equiv_make gold gate equiv
yosys hierarchy -top equiv
yosys equiv_simple
yosys equiv_induct
yosys equiv_status -assert
