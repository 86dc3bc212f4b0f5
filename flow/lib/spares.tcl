# Spare cells: sets of tied-off gates and scan flops in the base layers, for fixes in metal alone

# One set, in the order of its cells along the row: kind, master, count. The
# kit has no MUX2, so an AO22 with one of the set's inverters on its select
# stands in for it. The flops are the scan flops that the flow's own swap gives,
# in the flops' Vt. The tie cell sits among the gates and holds every input.
set spare_prefix spare_
set spare_set {
  inv   INVx1_ASAP7_75t_R   2
  inv   INVx2_ASAP7_75t_R   1
  buf   BUFx2_ASAP7_75t_R   2
  buf   BUFx4_ASAP7_75t_R   1
  nand2 NAND2x1_ASAP7_75t_R 2
  nor2  NOR2x1_ASAP7_75t_R  2
  tie   TIELOx1_ASAP7_75t_R 1
  aoi21 AOI21x1_ASAP7_75t_R 1
  oai21 OAI21x1_ASAP7_75t_R 1
  aoi22 AOI22x1_ASAP7_75t_R 1
  oai22 OAI22x1_ASAP7_75t_R 1
  mux2  AO22x1_ASAP7_75t_R  1
  flop  SDFHx1_ASAP7_75t_L  2
}
set spare_clock_pin CLK
# Cells with shapes on the first layer stay clear of supply wires on the second.
# The legalizer keeps them so, and check_placement failed 23 of the tile's 64
# spare flops that stood under an M3 strap.
set spare_strap_rule {M2 M3}
# farthest that a set may stand from its planned place (um)
set spare_shift_max 12.0

proc spare_is_cell {inst} {
  return [string match ${::spare_prefix}* [$inst getName]]
}

proc spare_cells {} {
  set found {}
  foreach inst [[flow_block] getInsts] {
    if {[spare_is_cell $inst]} {
      lappend found $inst
    }
  }
  return $found
}

# width of one set in dbu
proc spare_set_width {} {
  set db [ord::get_db]
  set width 0
  foreach {kind master count} $::spare_set {
    set cell [$db findMaster $master]
    if {$cell eq "NULL"} {
      flow_fail "spares: no cell $master"
    }
    incr width [expr {$count * [$cell getWidth]}]
  }
  return $width
}

# The x stretches of every row at a height, joined where they touch: {x0 x1} pairs in dbu.
proc spare_row_stretches {y} {
  set spans {}
  foreach row [[flow_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] <= $y && $y < [$box yMax]} {
      lappend spans [list [$box xMin] [$box xMax]]
    }
  }
  set joined {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span x0 x1
    if {[llength $joined] > 0 && $x0 <= [lindex $joined end 1]} {
      lset joined end 1 [expr {max([lindex $joined end 1], $x1)}]
    } else {
      lappend joined $span
    }
  }
  return $joined
}

# whether a master has shapes on a layer
proc spare_uses_layer {master layer_name} {
  foreach obstruction [$master getObstructions] {
    if {[$obstruction getTechLayer] ne "NULL" && [[$obstruction getTechLayer] getName] eq $layer_name} {
      return 1
    }
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer_name} {
          return 1
        }
      }
    }
  }
  return 0
}

# x stretches of one set's cells that must stay clear of supply straps: {offset width} pairs in dbu
proc spare_cells_off_straps {} {
  set db [ord::get_db]
  set off_straps {}
  set offset 0
  foreach {kind master count} $::spare_set {
    set cell [$db findMaster $master]
    for {set copy 0} {$copy < $count} {incr copy} {
      if {[spare_uses_layer $cell [lindex $::spare_strap_rule 0]]} {
        lappend off_straps [list $offset [$cell getWidth]]
      }
      incr offset [$cell getWidth]
    }
  }
  return $off_straps
}

# Rows, the stretches that placed cells and blockages already take in each,
# and the stretches under supply straps, for the site search.
proc spare_occupancy {} {
  set rows {}
  set rows_at [dict create]
  foreach row [[flow_block] getRows] {
    set box [$row getBBox]
    lappend rows [list $row [$box yMin] [$box yMax]]
    dict lappend rows_at [$box yMin] $row
  }
  set height [expr {[lindex $rows 0 2] - [lindex $rows 0 1]}]
  set base [tcl::mathfunc::min {*}[dict keys $rows_at]]
  set boxes {}
  foreach inst [[flow_block] getInsts] {
    if {[$inst isPlaced]} {
      lappend boxes [$inst getBBox]
    }
  }
  foreach blockage [[flow_block] getBlockages] {
    lappend boxes [$blockage getBBox]
  }
  set straps {}
  foreach net [[flow_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq [lindex $::spare_strap_rule 1]} {
          lappend straps $box
        }
      }
    }
  }
  return [list $rows [spare_spans_by_row $boxes $rows_at $base $height] \
    [spare_spans_by_row $straps $rows_at $base $height]]
}

# x spans of boxes in each row that they cross
proc spare_spans_by_row {boxes rows_at base height} {
  set spans [dict create]
  foreach box $boxes {
    set first [expr {($base + ([$box yMin] - $base) / $height * $height)}]
    for {set y0 $first} {$y0 < [$box yMax]} {incr y0 $height} {
      if {![dict exists $rows_at $y0]} {
        continue
      }
      foreach row [dict get $rows_at $y0] {
        set row_box [$row getBBox]
        if {[$box xMin] < [$row_box xMax] && [$box xMax] > [$row_box xMin]} {
          dict lappend spans $row [list [$box xMin] [$box xMax]]
        }
      }
    }
  }
  return $spans
}

proc spare_overlaps {x0 x1 spans} {
  foreach span $spans {
    if {$x0 < [lindex $span 1] && $x1 > [lindex $span 0]} {
      return 1
    }
  }
  return 0
}

# Free run of sites nearest a point for a set of the given width: row and x,
# or an empty list if none lies within the shift limit.
proc spare_find_site {x y width off_straps occupancy} {
  lassign $occupancy rows taken under
  set limit [flow_dbu $::spare_shift_max]
  set best {}
  set best_cost inf
  foreach entry $rows {
    lassign $entry row y0 y1
    set dy [expr {abs(($y0 + $y1) / 2 - $y)}]
    if {$dy > $limit} {
      continue
    }
    set box [$row getBBox]
    set step [[$row getSite] getWidth]
    set start [expr {[$box xMin] + round(double($x - $width / 2 - [$box xMin]) / $step) * $step}]
    set blocked [expr {[dict exists $taken $row] ? [dict get $taken $row] : {}}]
    set straps [expr {[dict exists $under $row] ? [dict get $under $row] : {}}]
    for {set shift 0} {$shift <= $limit} {incr shift $step} {
      if {$dy + $shift >= $best_cost} {
        break
      }
      foreach x0 [lsort -unique [list [expr {$start + $shift}] [expr {$start - $shift}]]] {
        set x1 [expr {$x0 + $width}]
        if {$x0 < [$box xMin] || $x1 > [$box xMax]} {
          continue
        }
        set free [expr {![spare_overlaps $x0 $x1 $blocked]}]
        foreach cell $off_straps {
          lassign $cell offset cell_width
          if {$free && [spare_overlaps [expr {$x0 + $offset}] [expr {$x0 + $offset + $cell_width}] $straps]} {
            set free 0
          }
        }
        if {$free} {
          set best [list $row $x0]
          set best_cost [expr {$dy + $shift}]
          break
        }
      }
    }
  }
  return $best
}

# One set beside a point (um), fixed, its inputs on its tie cell and its flops
# on the clock net. Outputs stay open.
proc spare_place_set {index x y clock_net occupancy} {
  set block [flow_block]
  set db [ord::get_db]
  set width [spare_set_width]
  set site [spare_find_site [flow_dbu $x] [flow_dbu $y] $width [spare_cells_off_straps] $occupancy]
  if {[llength $site] == 0} {
    flow_fail [format "spares: no free run of %.2f um within %.1f um of set %d at %.2f %.2f" \
      [flow_um $width] $::spare_shift_max $index $x $y]
  }
  lassign $site row x0
  set row_y [[$row getBBox] yMin]
  set orient [$row getOrient]

  set prefix [format "%s%02d_" $::spare_prefix $index]
  set tie_net [odb::dbNet_create $block ${prefix}tie]
  set counts [dict create]
  set cells {}
  foreach {kind master count} $::spare_set {
    for {set copy 0} {$copy < $count} {incr copy} {
      set number [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
      dict set counts $kind [expr {$number + 1}]
      set inst [odb::dbInst_create $block [$db findMaster $master] $prefix${kind}_$number]
      $inst setOrient $orient
      $inst setLocation $x0 $row_y
      # The layout tool takes FIRM for what DEF calls FIXED.
      $inst setPlacementStatus FIRM
      incr x0 [[$inst getMaster] getWidth]
      lappend cells $inst

      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {$kind eq "tie"} {
          $iterm connect $tie_net
        } elseif {[$mterm getIoType] eq "INPUT"} {
          if {[$mterm getName] eq $::spare_clock_pin && $kind eq "flop"} {
            $iterm connect $clock_net
          } else {
            $iterm connect $tie_net
          }
        }
      }
    }
  }

  # taken sites for the next set
  lassign $occupancy rows taken under
  dict lappend taken $row [list [expr {$x0 - $width}] $x0]
  return [list $cells [list $rows $taken $under]]
}

# Places a set at each point of a list of {x y} (um).
proc spare_place_sets {points clock_port} {
  set clock_net [[[flow_block] findBTerm $clock_port] getNet]
  flow_require {$clock_net ne "NULL"} "spares: no net on the clock port $clock_port"
  set occupancy [spare_occupancy]
  set placed 0
  set index 0
  foreach point $points {
    lassign $point x y
    lassign [spare_place_set $index $x $y $clock_net $occupancy] cells occupancy
    incr placed [llength $cells]
    incr index
  }
  spare_hold
  puts [format "spares: %d sets of %d cells, %d cells, %.2f um2" $index [expr {$placed / max($index, 1)}] \
    $placed [spare_area]]
  return $placed
}

proc spare_area {} {
  set area 0.0
  foreach inst [spare_cells] {
    set master [$inst getMaster]
    set area [expr {$area + [flow_um [$master getWidth]] * [flow_um [$master getHeight]]}]
  }
  return $area
}

# Repair leaves the spare cells and their tie nets alone. The tree builder
# still takes the held flops as sinks and hangs them on its leaves.
proc spare_hold {} {
  foreach inst [spare_cells] {
    $inst setDoNotTouch 1
  }
  foreach net [[flow_block] getNets] {
    if {[string match ${::spare_prefix}*_tie [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
}

# The spare cells as placed, by kind, for the stage's log
proc spare_report {} {
  set kinds [dict create]
  foreach inst [spare_cells] {
    set master [[$inst getMaster] getName]
    dict incr kinds $master
    flow_require {[$inst getPlacementStatus] in {FIRM LOCKED}} \
      "spares: [$inst getName] is [$inst getPlacementStatus], not fixed"
    flow_require {[$inst isDoNotTouch]} "spares: [$inst getName] is open to repair"
  }
  dict for {master count} $kinds {
    puts [format "spares: %4d %s" $count $master]
  }
}

# Takes the spare flops' clock pins off a clock port's net, for a tree that
# moves its sinks by name; returns the pins. A held cell's pins cannot be
# rewired (ODB-0370), so the flops are freed until they are attached again.
proc spare_detach_clocks {port_name} {
  set net [[[flow_block] findBTerm $port_name] getNet]
  set detached {}
  foreach iterm [$net getITerms] {
    if {[spare_is_cell [$iterm getInst]]} {
      lappend detached $iterm
    }
  }
  foreach iterm $detached {
    [$iterm getInst] setDoNotTouch 0
    $iterm disconnect
  }
  return $detached
}

# Hangs each pin on the leaf net of the port's tree whose buffer stands nearest.
proc spare_attach_clocks {pins port_name} {
  set leaves [clock_leaf_nets $port_name]
  flow_require {[dict size $leaves] > 0} "spares: no leaf net of $port_name for the spare flops"
  set farthest 0
  foreach iterm $pins {
    lassign [[$iterm getInst] getLocation] x y
    set best NULL
    set best_distance inf
    dict for {net location} $leaves {
      set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    $iterm connect $best
    [$iterm getInst] setDoNotTouch 1
    set farthest [expr {max($farthest, $best_distance)}]
  }
  puts [format "spares: %d flops on the leaves of %s, at most %.1f um from their leaf buffer" \
    [llength $pins] $port_name [flow_um $farthest]]
}
