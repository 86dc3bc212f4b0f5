# Scan: flop swap after the floorplan and stitching by location after global placement

# scan twin of a flop master, or "" if it has none
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx(\d+)_(ASAP7_75t_\w+)$} $master_name -> drive suffix]} {
    return SDFHx${drive}_$suffix
  }
  return ""
}

proc scan_is_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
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
proc scan_stitch {chains max_length in_port out_port sync_patterns inverter chain_file} {
  set block [flow_block]
  set db [ord::get_db]

  set flops {}
  foreach inst [$block getInsts] {
    if {[scan_is_flop $inst]} {
      lappend flops $inst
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
  set out [open $chain_file w]
  puts $out "chain\tposition\tinstance\tinverted"
  set first 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set last [expr {($chain + 1) * $count / $chains}]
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

  if {$invert} {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $inverter] "${port_name}_scan_inv"]
    set driven [odb::dbNet_create $block "${port_name}_scan"]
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
    set box [$bterm getBBox]
    $inst setLocation [$box xMin] [expr {[[$block getCoreArea] yMax] - [flow_dbu 1.0]}]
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
