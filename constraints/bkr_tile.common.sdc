# Lane tile constraints

# Core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold scan_en at the mode's value, 0 in func and 1 in shift. It is a plain
# buffered net, because a registered enable would shift chain data itself.
# The layout flow's file sets scan_mode to free and times it instead.
if {$scan_mode ne "free"} {
  set_case_analysis $scan_mode [get_ports scan_en]
}

# Port drivers and loads. Timing views leave the drivers out, because a
# model would count the driver into every arc that starts at a port.
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 3 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Spine ports. Both sides register these at their pins. The top's hop (spine
# register, wire to the pin, OR tree of the drain bus) takes the outside
# delay that the grade's settings give, and the tile keeps the rest of the
# period for a port buffer, a short wire and the flop.
set spine_inputs [get_ports {core_rst_n bcast_valid bcast_row[*] bcast_beat[*] bcast_taps[*] drain_valid drain_row[*] drain_pair[*]}]
set spine_outputs [get_ports {bcast_credit drain_data[*]}]
set_input_delay {*}$outside -max $tile_spine_outside $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs
set_output_delay {*}$outside -max $tile_spine_outside $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs

# Static configuration. The top drives cfg_* from its configuration registers
# at the west end without a register at the pin, so both sides get half the
# period (the grade's settings).
set config_inputs [get_ports {cfg_weight[*] cfg_highlight_gain[*]}]
set_input_delay {*}$outside -max $tile_static_outside $config_inputs
set_input_delay {*}$outside -min 0 $config_inputs

# Tile column. The top ties it to constants; it gets the static inputs'
# budget, so the tile's own paths from it stay within half of the period.
set_input_delay {*}$outside -max $tile_static_outside [get_ports {tile_column[*]}]
set_input_delay {*}$outside -min 0 [get_ports {tile_column[*]}]

# Scan chain ports. They join the top's east pins over the spine, which
# takes half of the period, so the chain ends keep the other half.
set_input_delay {*}$outside -max $tile_static_outside [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $tile_static_outside [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Scan enable in the layout flow. It is timed as a core input with half of
# the period, which leaves room for a buffer tree to every scan flop.
if {$scan_mode eq "free"} {
  set_input_delay {*}$outside -max $tile_static_outside [get_ports scan_en]
  set_input_delay {*}$outside -min 0 [get_ports scan_en]
}
