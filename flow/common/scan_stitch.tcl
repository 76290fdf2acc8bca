# Scan chain stitching

# Follow a clock pin back through buffers, inverters and clock gates to the
# port that drives it. Returns an empty string for any other source.
proc scan_clock_port {iterm} {
  for {set hops 0} {$hops < 64} {incr hops} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set iterm [$inst findITerm CLK]
      continue
    }
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        lappend inputs $pin
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set iterm [lindex $inputs 0]
  }
  return ""
}

# Name the clock gate nearest above a clock pin, through buffers and
# inverters, or return an empty string for a register on the free clock
proc scan_clock_gate {iterm} {
  for {set hops 0} {$hops < 64} {incr hops} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getBTermCount]} {
      return ""
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        lappend inputs $pin
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set iterm [lindex $inputs 0]
  }
  return ""
}

# Remove a net that drives nothing, with the tie cells, buffers and
# inverters that fed only it
proc scan_remove_dead {net} {
  if {[$net getBTermCount]} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    if {![regexp {^(TIE|BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
      return
    }
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    scan_remove_dead $input
  }
}

# Turn a point into the distance along the pin edge and the depth from it
proc scan_edge_point {edge die x y} {
  switch $edge {
    south {return [list $x [expr {$y - [$die yMin]}]]}
    north {return [list $x [expr {[$die yMax] - $y}]]}
    west {return [list $y [expr {$x - [$die xMin]}]]}
    east {return [list $y [expr {[$die xMax] - $x}]]}
  }
}

# Split records sorted by one key into parts whose sizes differ by at most one
proc scan_split {records parts} {
  set result {}
  set start 0
  set total [llength $records]
  for {set part 1} {$part <= $parts} {incr part} {
    set end [expr {$part * $total / $parts}]
    lappend result [lrange $records $start [expr {$end - 1}]]
    set start $end
  }
  return $result
}

# Order records {inst along depth weight} in bands across the depth,
# alternating direction from band to band. A scale of 1 gives the band
# height that balances the wire across a band against the wire between
# bands on an even spread of flops.
proc scan_serpentine {records flip scale} {
  set count [llength $records]
  if {$count < 2} {
    return $records
  }
  set alongs [lsort -real [lmap record $records {lindex $record 1}]]
  set depths [lsort -real [lmap record $records {lindex $record 2}]]
  set width [expr {max([lindex $alongs end] - [lindex $alongs 0], 1.0)}]
  set height [expr {max([lindex $depths end] - [lindex $depths 0], 1.0)}]
  set band_height [expr {max($scale * sqrt(3.0 * $width * $height / $count), 1.0)}]
  set base [lindex $depths 0]
  set bands [dict create]
  foreach record $records {
    set band [expr {int(([lindex $record 2] - $base) / $band_height)}]
    dict lappend bands $band $record
  }
  set order {}
  set reverse $flip
  foreach band [lsort -integer [dict keys $bands]] {
    set sorted [lsort -real -index 1 [dict get $bands $band]]
    if {$reverse} {
      set sorted [lreverse $sorted]
    }
    lappend order {*}$sorted
    set reverse [expr {!$reverse}]
  }
  return $order
}

# Weigh the Manhattan distances along records {inst along depth weight gate}.
# Each link counts with the larger weight of its two ends, and a link
# between two clock gates' registers adds the gate penalty.
proc scan_path_cost {records} {
  set cost 0.0
  foreach from [lrange $records 0 end-1] to [lrange $records 1 end] {
    lassign $from - ax ay aw ag
    lassign $to - bx by bw bg
    set cost [expr {$cost + max($aw, $bw) * (abs($ax - $bx) + abs($ay - $by))}]
    if {$ag ne $bg} {
      set cost [expr {$cost + $::scan_gate_penalty}]
    }
  }
  return $cost
}

# Order records by clock gate within bins across the depth. The bins follow
# each other outward, the registers of one gate follow each other within a
# bin, and each gate's run is a serpentine of its own.
proc scan_by_gate {records flip scale bin} {
  set clusters [dict create]
  foreach record $records {
    set key [list [expr {int([lindex $record 2] / $bin)}] [lindex $record 4]]
    dict lappend clusters $key $record
  }
  set order {}
  foreach key [lsort -integer -index 0 [lsort -index 1 [dict keys $clusters]]] {
    lappend order {*}[scan_serpentine [dict get $clusters $key] $flip $scale]
  }
  return $order
}

# Shorten a path of records between its fixed first and last record by
# reversing stretches of up to a window's length where that lowers the cost
proc scan_untangle {records window} {
  set last [expr {[llength $records] - 1}]
  for {set pass 0} {$pass < 4} {incr pass} {
    set improved 0
    for {set i 0} {$i < $last - 2} {incr i} {
      lassign [lindex $records $i] - ax ay aw ag
      lassign [lindex $records [expr {$i + 1}]] - bx by bw bg
      set limit [expr {min($i + $window, $last - 1)}]
      for {set j [expr {$i + 2}]} {$j <= $limit} {incr j} {
        lassign [lindex $records $j] - cx cy cw cg
        lassign [lindex $records [expr {$j + 1}]] - dx dy dw dg
        set saving [expr {max($aw, $bw) * (abs($ax - $bx) + abs($ay - $by)) \
          + max($cw, $dw) * (abs($cx - $dx) + abs($cy - $dy)) \
          - max($aw, $cw) * (abs($ax - $cx) + abs($ay - $cy)) \
          - max($bw, $dw) * (abs($bx - $dx) + abs($by - $dy)) \
          + $::scan_gate_penalty * (($ag ne $bg) + ($cg ne $dg) - ($ag ne $cg) - ($bg ne $dg))}]
        if {$saving > 0} {
          set first [expr {$i + 1}]
          set records [lreplace $records $first $j {*}[lreverse [lrange $records $first $j]]]
          lassign [lindex $records $first] - bx by bw bg
          set improved 1
        }
      }
    }
    if {!$improved} {
      break
    }
  }
  return $records
}

# Settings of the level
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set clocks $::env(SCAN_CHAIN_CLOCKS)
set counts $::env(SCAN_CHAIN_COUNTS)
if {[llength $clocks] != [llength $counts]} {
  error "scan: SCAN_CHAIN_CLOCKS and SCAN_CHAIN_COUNTS differ in length"
}
set first_chain 0
if {[info exists ::env(SCAN_CHAIN_FIRST)]} {
  set first_chain $::env(SCAN_CHAIN_FIRST)
}
set max_length 800
if {[info exists ::env(SCAN_CHAIN_MAX_LENGTH)]} {
  set max_length $::env(SCAN_CHAIN_MAX_LENGTH)
}
set not_last {}
if {[info exists ::env(SCAN_CHAIN_NOT_LAST)]} {
  set not_last $::env(SCAN_CHAIN_NOT_LAST)
}
set critical_slack 100
if {[info exists ::env(SCAN_CHAIN_CRITICAL_SLACK)]} {
  set critical_slack $::env(SCAN_CHAIN_CRITICAL_SLACK)
}
set critical_weight 10

# Where a level asks for it, keep the registers of each clock gate together
# along a chain. A link from one gate's registers to another's crosses two
# branches of the tree and needs hold buffers for their skew.
set ::scan_gate_penalty 0
set gate_bin 0
if {[info exists ::env(SCAN_CHAIN_GATE_BIN)]} {
  set gate_bin [expr {$::env(SCAN_CHAIN_GATE_BIN) * $dbu}]
  set ::scan_gate_penalty [expr {$::env(SCAN_CHAIN_GATE_PENALTY) * $dbu}]
}

# Collect the scan flops by clock domain
set domains [dict create]
foreach clock $clocks {
  dict set domains $clock {}
}
set strays {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDF* $master]} {
    continue
  }
  # A falling-edge flop would need a lockup latch on a rising-edge chain
  if {![string match SDFH* $master]} {
    error "scan: [$inst getName] ($master) is clocked on the falling edge"
  }
  set clock [scan_clock_port [$inst findITerm CLK]]
  if {![dict exists $domains $clock]} {
    lappend strays "[$inst getName] ([expr {$clock eq {} ? {no clock port} : $clock}])"
    continue
  }
  dict lappend domains $clock $inst
}
if {[llength $strays]} {
  error "scan: [llength $strays] scan flops outside SCAN_CHAIN_CLOCKS, such as [lindex $strays 0]"
}

# Count the links of flops with little slack ten times, because every link
# loads the QN pin of the flop that drives it. Without timing, wire length
# alone counts.
set weights [dict create]
if {[sta::liberty_libraries_exist]} {
  foreach inst [concat {*}[dict values $domains]] {
    set pin [sta::find_pin "[$inst getName]/QN"]
    if {$pin ne "NULL" && [$pin slack max] * 1e12 < $critical_slack} {
      dict set weights $inst $critical_weight
    }
  }
  puts "scan: [dict size $weights] flops have less than $critical_slack ps of slack at QN"
} else {
  puts "scan: no Liberty is loaded, so links are weighed by length alone"
}

# Chain the flops of each domain
set chain $first_chain
set total_length 0.0
set total_flops 0
set total_crossings 0
set lines {}
foreach clock $clocks count $counts {
  set flops [dict get $domains $clock]
  if {![llength $flops]} {
    error "scan: no scan flops on $clock"
  }
  set longest [expr {([llength $flops] + $count - 1) / $count}]
  if {$longest > $max_length} {
    error "scan: $clock has [llength $flops] flops, so $count chains would hold $longest, over $max_length"
  }

  # Find the domain's scan ports and the die edge nearest to them
  set ports {}
  set sum_x 0
  set sum_y 0
  for {set index $chain} {$index < $chain + $count} {incr index} {
    set pair {}
    foreach name [list "scan_in\[$index\]" "scan_out\[$index\]"] {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        error "scan: no port $name"
      }
      lassign [$bterm getFirstPinLocation] placed x y
      if {!$placed} {
        error "scan: port $name is not placed"
      }
      lappend pair $bterm $x $y
      incr sum_x $x
      incr sum_y $y
    }
    lappend ports [list $index {*}$pair]
  }
  set mean_x [expr {$sum_x / (2.0 * $count)}]
  set mean_y [expr {$sum_y / (2.0 * $count)}]
  set gaps [list \
    south [expr {$mean_y - [$die yMin]}] north [expr {[$die yMax] - $mean_y}] \
    west [expr {$mean_x - [$die xMin]}] east [expr {[$die xMax] - $mean_x}]]
  set edge [lindex [lsort -real -stride 2 -index 1 $gaps] 0]

  # Cut the flops into stripes that reach back from the pin edge
  set records {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    set x [expr {$x + [$master getWidth] / 2}]
    set y [expr {$y + [$master getHeight] / 2}]
    set weight [expr {[dict exists $weights $inst] ? [dict get $weights $inst] : 1}]
    set gate [expr {$gate_bin > 0 ? [scan_clock_gate [$inst findITerm CLK]] : ""}]
    lappend records [list $inst {*}[scan_edge_point $edge $die $x $y] $weight $gate]
  }
  set stripes [scan_split [lsort -real -index 1 $records] $count]

  # Give the stripes to the chains in port order along the edge
  set chain_ends {}
  foreach entry $ports {
    lassign $entry index in_bterm in_x in_y out_bterm out_x out_y
    set in_record [list $in_bterm {*}[scan_edge_point $edge $die $in_x $in_y] 1 ""]
    set out_record [list $out_bterm {*}[scan_edge_point $edge $die $out_x $out_y] 1 ""]
    set middle [expr {([lindex $in_record 1] + [lindex $out_record 1]) / 2.0}]
    lappend chain_ends [list $index $in_record $out_record $middle]
  }
  set chain_ends [lsort -real -index 3 $chain_ends]

  foreach stripe $stripes entry $chain_ends {
    lassign $entry index in_record out_record

    # Run out along the lane on the scan input's side and back along the
    # other, so that both ends of the chain lie at the pin edge
    lassign [scan_split [lsort -real -index 1 $stripe] 2] low high
    if {[lindex $in_record 1] <= [lindex $out_record 1]} {
      set lanes [list $low $high]
    } else {
      set lanes [list $high $low]
    }

    # Keep the band height and directions that give the lowest cost
    set best {}
    set best_cost 0.0
    foreach scale {0.5 0.7 1.0 1.4 2.0} {
      foreach out_flip {0 1} {
        if {$gate_bin > 0} {
          set outward [scan_by_gate [lindex $lanes 0] $out_flip $scale $gate_bin]
        } else {
          set outward [scan_serpentine [lindex $lanes 0] $out_flip $scale]
        }
        foreach back_flip {0 1} {
          if {$gate_bin > 0} {
            set back [lreverse [scan_by_gate [lindex $lanes 1] $back_flip $scale $gate_bin]]
          } else {
            set back [lreverse [scan_serpentine [lindex $lanes 1] $back_flip $scale]]
          }
          set path [list $in_record {*}$outward {*}$back $out_record]
          set cost [scan_path_cost $path]
          if {$best eq {} || $cost < $best_cost} {
            set best $path
            set best_cost $cost
          }
        }
      }
    }
    set best [scan_untangle $best 40]
    set order [lmap record [lrange $best 1 end-1] {lindex $record 0}]

    # End the chain on the last flop that has slack to drive the port and
    # is no synchronizer's first stage, which fails the crossing check there
    set position [llength $order]
    set fallback -1
    while {[incr position -1] >= 0} {
      set inst [lindex $order $position]
      set barred 0
      foreach pattern $not_last {
        if {[string match $pattern [$inst getName]]} {
          set barred 1
        }
      }
      if {$barred} {
        continue
      }
      if {$fallback < 0} {
        set fallback $position
      }
      if {![dict exists $weights $inst]} {
        break
      }
    }
    if {$position < 0} {
      set position $fallback
    }
    if {$position < 0} {
      error "scan: chain $index holds only flops that may not end it"
    }
    if {$position != [llength $order] - 1} {
      set moved [lindex $order $position]
      set order [lreplace $order $position $position]
      lappend order $moved
      puts "scan: chain $index ends on [$moved getName] in place of [[lindex $order end-1] getName]"
    }

    # Connect the scan input port to the first flop
    set in_bterm [lindex $in_record 0]
    set net [$in_bterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$in_bterm getName]]
      $in_bterm connect $net
    }
    set position 0
    foreach inst $order {
      set scan_input [$inst findITerm SI]
      if {[$scan_input getNet] ne "NULL"} {
        error "scan: [$inst getName] is stitched already"
      }
      $scan_input connect $net

      # Take the next link from QN, which may have no load of its own
      set output [$inst findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_link_${index}_$position"]
        $output connect $net
      }
      incr position
    }

    # Drive the scan output port from the last flop in place of its tie cell
    set out_bterm [lindex $out_record 0]
    set old_net [$out_bterm getNet]
    $out_bterm disconnect
    if {$old_net ne "NULL"} {
      scan_remove_dead $old_net
    }
    $out_bterm connect $net

    # Report the length from port to port over the flops' centres
    set points [list [lrange $in_record 1 2]]
    foreach inst $order {
      lassign [$inst getLocation] x y
      set master [$inst getMaster]
      lappend points [scan_edge_point $edge $die [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]]
    }
    lappend points [lrange $out_record 1 2]
    set penalty $::scan_gate_penalty
    set ::scan_gate_penalty 0
    set length [expr {[scan_path_cost [lmap point $points {list {} {*}$point 1 {}}]] / $dbu}]
    set ::scan_gate_penalty $penalty
    set crossings 0
    if {$gate_bin > 0} {
      set gates [lmap inst $order {scan_clock_gate [$inst findITerm CLK]}]
      foreach from [lrange $gates 0 end-1] to [lrange $gates 1 end] {
        incr crossings [expr {$from ne $to}]
      }
    }
    incr total_crossings $crossings
    set line [format "scan: chain %d on %s, %d flops, %.1f um from scan_in\[%d\] to scan_out\[%d\]" \
      $index $clock [llength $order] $length $index $index]
    if {$gate_bin > 0} {
      append line ", $crossings links between clock gates"
    }
    lappend lines [list $index $line]
    set total_length [expr {$total_length + $length}]
    incr total_flops [llength $order]
  }
  incr chain $count
}

# Report the chains in port order
foreach line [lsort -integer -index 0 $lines] {
  puts [lindex $line 1]
}
set line [format "scan: %d chains, %d flops, %.1f um" [expr {$chain - $first_chain}] $total_flops $total_length]
if {$gate_bin > 0} {
  append line ", $total_crossings links between clock gates"
}
puts $line
