# Scan: flop swap after the floorplan and stitching by location after global placement

source [file dirname [file normalize [info script]]]/spares.tcl

# scan twin of a flop master, or "" if it has none
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx(\d+)_(ASAP7_75t_\w+)$} $master_name -> drive suffix]} {
    return SDFHx${drive}_$suffix
  }
  return ""
}

# Spare flops keep their scan input and enable tied and stay off the chains.
proc scan_is_flop {inst} {
  return [expr {[string match SDFH* [[$inst getMaster] getName]] && ![spare_is_cell $inst]}]
}

proc scan_port_net {port_name} {
  set block [flow_block]
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    flow_fail "scan: no port $port_name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port_name]
    $bterm connect $net
  }
  return $net
}

# Replaces every DFFHQN by the SDFH of the same drive and Vt under the same
# name, with SE on the scan enable; SI stays open until the chains are stitched.
proc scan_swap {enable_port} {
  set block [flow_block]
  set db [ord::get_db]
  set enable [scan_port_net $enable_port]
  set swapped 0
  set left {}

  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
      continue
    }
    set name [$master getName]
    if {![string match DFF* $name] && ![string match SDF* $name]} {
      continue
    }
    set twin [scan_twin $name]
    if {$twin eq ""} {
      if {![string match SDF* $name]} {
        lappend left "[$inst getName] ($name)"
      }
      continue
    }

    set inst_name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    set dont_touch [$inst isDoNotTouch]

    odb::dbInst_destroy $inst
    set new [odb::dbInst_create $block [$db findMaster $twin] $inst_name]
    foreach {pin net} $connections {
      [$new findITerm $pin] connect $net
    }
    [$new findITerm SE] connect $enable
    if {$dont_touch} {
      $new setDoNotTouch 1
    }
    incr swapped
  }

  if {[llength $left] > 0} {
    flow_fail "scan: [llength $left] flops have no scan twin: [lrange $left 0 9]"
  }
  puts "scan: $swapped flops swapped to scan flops"
  return $swapped
}

# Clock port of a flop, traced back from its CLK pin through buffers,
# inverters and clock gates; "" if the trace ends elsewhere.
proc scan_clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        dict set inputs [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    if {[dict exists $inputs CLK]} {
      set net [dict get $inputs CLK]
    } elseif {[dict size $inputs] == 1} {
      set net [lindex [dict values $inputs] 0]
    } else {
      return ""
    }
  }
  return ""
}

# Scan flops by clock port
proc scan_flops_by_clock {} {
  set groups [dict create]
  foreach inst [[flow_block] getInsts] {
    if {[scan_is_flop $inst]} {
      dict lappend groups [scan_clock_port $inst] $inst
    }
  }
  return $groups
}

proc scan_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Orders the flops of one strip as a U: down the west half in bands that
# alternate direction, then up the east half, so both ends lie at the north.
proc scan_order_strip {flops band} {
  set keyed {}
  foreach inst $flops {
    lassign [scan_centre $inst] x y
    lappend keyed [list $inst $x $y]
  }
  set by_x [lsort -integer -index 1 $keyed]
  set half [expr {[llength $by_x] / 2}]
  set west [lrange $by_x 0 [expr {$half - 1}]]
  set east [lrange $by_x $half end]

  set order {}
  foreach {part downward} [list $west 1 $east 0] {
    set banded {}
    foreach entry $part {
      lassign $entry inst x y
      set row [expr {$y / $band}]
      if {$downward} {
        set row [expr {-$row}]
      }
      set along [expr {($row % 2 == 0) ? $x : -$x}]
      lappend banded [list $inst $row $along]
    }
    foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $banded]] {
      lappend order [lindex $entry 0]
    }
  }
  return $order
}

# Splits the flops into balanced chains by strips of x, stitches each from
# scan_in[c] to scan_out[c], and writes the chain list. SDFH has only QN, so
# every stage inverts; an odd chain gets an inverter before its scan_out.
# A level with several clocks passes each clock's flops, the bit of its first
# chain, and "a" to add to the chain list of an earlier call.
proc scan_stitch {chains max_length in_port out_port sync_patterns inverter chain_file
                  {flops {}} {first_chain 0} {file_mode w}} {
  set block [flow_block]
  set db [ord::get_db]

  if {[llength $flops] == 0} {
    foreach inst [$block getInsts] {
      if {[scan_is_flop $inst]} {
        lappend flops $inst
      }
    }
  }
  set count [llength $flops]
  if {$count > $chains * $max_length} {
    flow_fail "scan: $count flops do not fit $chains chains of $max_length"
  }

  set keyed {}
  foreach inst $flops {
    lappend keyed [list $inst [lindex [scan_centre $inst] 0]]
  }
  set by_x {}
  foreach entry [lsort -integer -index 1 $keyed] {
    lappend by_x [lindex $entry 0]
  }

  set band [flow_dbu 2.16]
  set out [open $chain_file $file_mode]
  if {$file_mode eq "w"} {
    puts $out "chain\tposition\tinstance\tinverted"
  }
  set first 0
  for {set part 0} {$part < $chains} {incr part} {
    set chain [expr {$first_chain + $part}]
    set last [expr {($part + 1) * $count / $chains}]
    set order [scan_order_strip [lrange $by_x $first [expr {$last - 1}]] $band]
    set first $last

    # A chain must not end on a synchronizer's first stage.
    set end [expr {[llength $order] - 1}]
    for {set index $end} {$index >= 0} {incr index -1} {
      set matched 0
      foreach pattern $sync_patterns {
        if {[string match $pattern [[lindex $order $index] getName]]} {
          set matched 1
        }
      }
      if {!$matched} {
        break
      }
    }
    if {$index < 0} {
      flow_fail "scan: chain $chain holds synchronizer stages only"
    }
    if {$index != $end} {
      set keep [lindex $order $index]
      set order [lreplace $order $index $index]
      lappend order $keep
    }

    set previous [scan_port_net "$in_port\[$chain\]"]
    set position 0
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set qn [$inst findITerm QN]
      set previous [$qn getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        $qn connect $previous
      }
      puts $out "$chain\t$position\t[string map {\\ ""} [$inst getName]]\t[expr {$position % 2}]"
      incr position
    }

    scan_drive_output "$out_port\[$chain\]" $previous [expr {$position % 2 == 1}] $inverter
    puts "scan: chain $chain has $position flops"
  }
  close $out
}

# Moves a scan output port from its tie to the chain's last net.
proc scan_drive_output {port_name net invert inverter} {
  set block [flow_block]
  set bterm [$block findBTerm $port_name]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    scan_remove_dead_driver $old
  }

  # Names without the port's brackets: sign-off's power check did not match
  # an instance named scan_out[43]_scan_inv to its parasitics.
  if {$invert} {
    set base [string map {[ _ ] ""} $port_name]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $inverter] "${base}_scan_inv"]
    set driven [odb::dbNet_create $block "${base}_scan"]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$mterm getIoType] eq "INPUT"} {
        $iterm connect $net
      } else {
        $iterm connect $driven
      }
    }
    # beside the port, inside the core
    set box [$bterm getBBox]
    set core [$block getCoreArea]
    set y [expr {min([$box yMin], [$core yMax] - [flow_dbu 1.0])}]
    $inst setLocation [$box xMin] [expr {max($y, [$core yMin])}]
    $inst setPlacementStatus PLACED
    set net $driven
  }
  $bterm connect $net
}

# Removes the buffers and tie cells that drove a net which nothing reads now.
proc scan_remove_dead_driver {net} {
  while {$net ne "NULL"} {
    set loads 0
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0 || $driver eq "NULL"} {
      return
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    if {[llength $inputs] > 1} {
      return
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net [lindex [concat $inputs NULL] 0]
  }
}

# Flops of a clock in the order of its built tree: depth first from the port,
# the loads of each net taken by place. Neighbours in this order share the
# tree down to their leaf buffer, or nearly so.
proc scan_tree_order {port_name} {
  set order {}
  set nets [list [[[flow_block] findBTerm $port_name] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      lappend loads [list $inst {*}[scan_centre $inst]]
    }
    set below {}
    foreach entry [lsort -integer -index 2 [lsort -integer -index 1 $loads]] {
      set inst [lindex $entry 0]
      set master [[$inst getMaster] getName]
      if {[scan_is_flop $inst]} {
        lappend order $inst
      } elseif {[regexp {^(BUF|INV|ICG|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend below [$output getNet]
          }
        }
      }
    }
    # depth first: the first load's subtree is taken next
    lappend nets {*}[lreverse $below]
  }
  return $order
}

# The input pin where a chain's own path to its scan output begins, traced
# back from the port through buffers, inverters and the output gate (its A
# pin) as long as each net feeds that path alone, and the number of inverters
# between that pin and the chain's last flop. Repair buffers that also feed
# logic stay behind, and so do their inversions. NULL if the trace ends
# elsewhere than at a flop.
proc scan_chain_tail {port_name} {
  set net [[[flow_block] findBTerm $port_name] getNet]
  set reader NULL
  set inversions 0
  set shared 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver NULL
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$driver eq "NULL"} {
      return [list NULL 0]
    }
    if {[scan_is_flop $driver]} {
      return [list $reader $inversions]
    }
    if {$reader ne "NULL" && $loads > 1} {
      set shared 1
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return [list NULL 0]
    }
    set master [[$driver getMaster] getName]
    if {!$shared} {
      set reader $input
    } elseif {[string match INV* $master] || [string match CKINV* $master]} {
      # Repair may size the chain's own inverter to a clock inverter.
      incr inversions
    } elseif {![string match BUF* $master]} {
      return [list NULL 0]
    }
    set net [$input getNet]
  }
  return [list NULL 0]
}

# Whether a flop's name matches one of the patterns
proc scan_matches {inst patterns} {
  foreach pattern $patterns {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

# Stitches the chains of each clock again in the order of its built tree,
# each chain keeping its length; no chain begins or ends on a flop of
# end_avoid where it holds another.
proc scan_restitch_by_tree {chain_file new_chain_file clock_ports sync_patterns out_port inverter_master
                            {end_avoid {}}} {
  set block [flow_block]
  set tail_inversions [dict create]
  set added_inverters 0
  set lengths [dict create]
  set first [dict create]
  set last [dict create]
  set file [open $chain_file]
  gets $file header
  while {[gets $file line] >= 0} {
    lassign [split $line \t] chain position name
    dict incr lengths $chain
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    flow_require {$inst ne "NULL"} "scan: no flop $name of chain $chain"
    if {$position == 0} {
      dict set first $chain $inst
    }
    dict set last $chain $inst
  }
  close $file

  # heads, tails and clock of each chain
  set heads [dict create]
  set tails [dict create]
  set chains_of [dict create]
  dict for {chain inst} $first {
    dict set heads $chain [[[$inst findITerm SI] getNet] getName]
    dict lappend chains_of [scan_clock_port $inst] $chain
  }
  dict for {chain inst} $last {
    lassign [scan_chain_tail $out_port\[$chain\]] tail inversions
    flow_require {$tail ne "NULL"} "scan: the path to $out_port\[$chain\] does not start at a flop"
    dict set tails $chain $tail
    dict set tail_inversions $chain $inversions
  }

  # every scan input off its net, dead buffers removed
  set old_nets {}
  foreach clock $clock_ports {
    foreach chain [dict get $chains_of $clock] {
      lappend old_nets [[[dict get $tails $chain] getNet] getName]
      [dict get $tails $chain] disconnect
    }
  }
  foreach inst [[flow_block] getInsts] {
    if {[scan_is_flop $inst] && [scan_clock_port $inst] in $clock_ports} {
      set iterm [$inst findITerm SI]
      if {[$iterm getNet] ne "NULL"} {
        lappend old_nets [[$iterm getNet] getName]
        $iterm disconnect
      }
    }
  }
  set count [llength [$block getInsts]]
  foreach name [lsort -unique $old_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && $name ni [dict values $heads]} {
      scan_remove_dead_driver $net
    }
  }
  set removed [expr {$count - [llength [$block getInsts]]}]

  # chains of each clock, in the tree's order, with their former lengths
  set out [open $new_chain_file w]
  puts $out "chain\tposition\tinstance\tinverted"
  foreach clock $clock_ports {
    set order [scan_tree_order $clock]
    set chains [lsort -integer [dict get $chains_of $clock]]
    set total 0
    foreach chain $chains {
      incr total [dict get $lengths $chain]
    }
    flow_require {$total == [llength $order]} "scan: $clock has [llength $order] flops in its tree, its chains $total"
    set start 0
    foreach chain $chains {
      set stop [expr {$start + [dict get $lengths $chain]}]
      set part [lrange $order $start [expr {$stop - 1}]]
      set start $stop

      # A chain must not end on a synchronizer's first stage.
      set end [expr {[llength $part] - 1}]
      for {set index $end} {$index >= 0} {incr index -1} {
        if {![scan_matches [lindex $part $index] $sync_patterns]} {
          break
        }
      }
      flow_require {$index >= 0} "scan: chain $chain holds synchronizer stages only"
      # A chain's first and last flops lie on port paths, from its scan input
      # and to its scan output, which sign-off holds near the mean clock
      # arrival; flops of end_avoid stand elsewhere, so neither end is one of
      # them where the chain holds another.
      for {set other $index} {$other >= 0} {incr other -1} {
        set inst [lindex $part $other]
        if {![scan_matches $inst $sync_patterns] && ![scan_matches $inst $end_avoid]} {
          set index $other
          break
        }
      }
      if {$index != $end} {
        set keep [lindex $part $index]
        set part [lreplace $part $index $index]
        lappend part $keep
      }
      set last_index [expr {[llength $part] - 1}]
      for {set index 0} {$index < $last_index} {incr index} {
        if {![scan_matches [lindex $part $index] $end_avoid]} {
          break
        }
      }
      if {$index > 0 && $index < $last_index} {
        set keep [lindex $part $index]
        set part [linsert [lreplace $part $index $index] 0 $keep]
      }
      foreach inst [list [lindex $part 0] [lindex $part end]] {
        if {[scan_matches $inst $end_avoid]} {
          puts "scan: chain $chain has no flop outside [join $end_avoid {, }] for its end, and ends on [$inst getName]"
        }
      }

      set previous [$block findNet [dict get $heads $chain]]
      set position 0
      foreach inst $part {
        [$inst findITerm SI] connect $previous
        set qn [$inst findITerm QN]
        set previous [$qn getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
          $qn connect $previous
        }
        puts $out "$chain\t$position\t[string map {\\ ""} [$inst getName]]\t[expr {$position % 2}]"
        incr position
      }
      # The cells left behind with the old last flop inverted the chain's
      # output, so an inverter stands in for them.
      if {[dict get $tail_inversions $chain] % 2 == 1} {
        set tail [dict get $tails $chain]
        set name [string map {[ _ ] ""} $out_port\[$chain\]]_tree_inv
        set inverter [odb::dbInst_create $block [[ord::get_db] findMaster $inverter_master] $name]
        set inverted [odb::dbNet_create $block ${name}_out]
        [$inverter findITerm A] connect $previous
        [$inverter findITerm Y] connect $inverted
        lassign [[$tail getInst] getLocation] x y
        $inverter setLocation $x $y
        $inverter setPlacementStatus PLACED
        set previous $inverted
        incr added_inverters
      }
      [dict get $tails $chain] connect $previous
    }
  }
  close $out
  puts "scan: chains of [join $clock_ports {, }] stitched again in tree order, $removed cells removed,\
    $added_inverters inverters added"
}
