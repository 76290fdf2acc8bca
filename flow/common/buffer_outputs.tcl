# Output port buffers

# Buffer the outputs that the scan chains drive. The flow buffers ports
# before the chains are stitched, while scan_out is still tied off.
proc buffer_scan_outputs {block} {
  set buffered 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set index [incr buffered]
    insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_L -buffer_name port_buffer_$index -net_name port_net_$index
  }
  return $buffered
}
