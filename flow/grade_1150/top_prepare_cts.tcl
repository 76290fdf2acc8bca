# Clock tree preparation of the top, 1.15 GHz grade

source $::env(PROJECT_DIR)/flow/top/route/prepare_cts.tcl

# Put a buffer between every data input port and its loads where placement
# left none, an inverter counting as one. The grade's placement repair left
# core_rst_n on the pins of two reset synchronizer flops, which sign-off's
# port buffer check fails.
# The clock ports stay as they are: their nets are not marked as clocks in
# the database, and a buffer there would root the tree behind it.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set port_buffers 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}
      || [$bterm getName] in $clock_ports} {
    continue
  }
  set unbuffered 0
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {![string match BUF* $master] && ![string match INV* $master]} {
      set unbuffered 1
    }
  }
  if {$unbuffered && [llength [$net getITerms]] > 0} {
    insert_buffer -net [$net getName] -buffer_cell $::env(PORT_BUFFER_CELL) \
      -buffer_name port_buffer -net_name port_net
    puts "Port buffer: [$bterm getName]"
    incr port_buffers
  }
}
puts "Port buffers: $port_buffers inserted"

