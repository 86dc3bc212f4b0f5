# Router usage per layer in channel A, V2 and their crossings, read from a routed tile database

proc usage_env {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    puts "ROUTE USAGE FAIL: $name is not set"
    exit 1
  }
  return $default
}

set database [usage_env USAGE_DB]
set settings [usage_env USAGE_SETTINGS flow/rse_tile/settings.tcl]
foreach path [list $database $settings] {
  if {![file exists $path]} {
    puts "ROUTE USAGE FAIL: there is no file $path"
    exit 1
  }
}
source $settings
read_db $database

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc to_dbu {microns} {
  return [expr {round($microns * $::dbu)}]
}

# outline
set master [[ord::get_db] findMaster $walker_master]
set walker_width [expr {double([$master getWidth]) / $dbu}]
set walker_height [expr {double([$master getHeight]) / $dbu}]
set column_x {}
set row_y {}
for {set index 0} {$index < 3} {incr index} {
  lappend column_x [expr {[tcl::mathop::+ {*}[lrange $gaps_x 0 $index]] + $index * $walker_width}]
  lappend row_y [expr {[tcl::mathop::+ {*}[lrange $gaps_y 0 $index]] + $index * $walker_height}]
}
set channel_south [expr {[lindex $row_y 0] + $walker_height}]
set channel_north [lindex $row_y 1]
set v2_west [expr {[lindex $column_x 1] + $walker_width}]
set v2_east [lindex $column_x 2]
set v1_west [expr {[lindex $column_x 0] + $walker_width}]
set row_1_north [expr {[lindex $row_y 1] + $walker_height}]
set hub_south [lindex $row_y 2]

# Boxes: name, x0 y0 x1 y1 in um, the direction that the estimate calls
# along (h or v), layers. The crossings count east-west as along, as the
# estimate does, and the hub exit is a thin box over X2B's north edge.
set horizontal {M2 M4 M6}
set vertical {M3 M5 M7}
set all_layers {M2 M3 M4 M5 M6 M7}
set boxes [list \
  A0 [list $core_inset $channel_south $v1_west $channel_north] h $all_layers \
  X1A [list $v1_west $channel_south [lindex $column_x 1] $channel_north] h $all_layers \
  A1 [list [lindex $column_x 1] $channel_south $v2_west $channel_north] h $all_layers \
  X2A [list $v2_west $channel_south $v2_east $channel_north] h $all_layers \
  A2 [list $v2_east $channel_south [expr {$v2_east + $walker_width}] $channel_north] h $all_layers \
  V2-0 [list $v2_west [lindex $row_y 0] $v2_east $channel_south] v $all_layers \
  V2-1 [list $v2_west $channel_north $v2_east $row_1_north] v $all_layers \
  X2B [list $v2_west $row_1_north $v2_east $hub_south] h $all_layers \
  X2B-north [list $v2_west [expr {$hub_south - 0.3}] $v2_east [expr {$hub_south + 0.3}]] v $vertical]

# Cuts lie on the gcell boundaries, across each layer's direction. A wire or
# guide counts at a cut when it runs through it with its centre line inside
# the box, once a net and track (a net and gcell for guides).
set grid [$block getGCellGrid]
set gcell_x [$grid getGridX]
set gcell_size [expr {[lindex $gcell_x 1] - [lindex $gcell_x 0]}]
foreach layer_name $all_layers {
  set layer [$tech findLayer $layer_name]
  set is_horizontal($layer_name) [expr {[$layer getDirection] eq "HORIZONTAL"}]
}

set box_names {}
foreach {name microns kind layers} $boxes {
  lappend box_names $name
  set box_kind($name) $kind
  lassign $microns x0 y0 x1 y1
  set box($name) [list [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]]
  set box_layers($name) $layers
}

# extent of the boxes, to skip shapes far from them
set channel_band [list [to_dbu [expr {$channel_south - 1}]] [to_dbu [expr {$channel_north + 1}]]]
set v2_band [list [to_dbu [expr {$v2_west - 1}]] [to_dbu [expr {$v2_east + 1}]]]
proc near_boxes {x0 y0 x1 y1} {
  lassign $::channel_band south north
  lassign $::v2_band west east
  return [expr {($y1 >= $south && $y0 <= $north) || ($x1 >= $west && $x0 <= $east)}]
}

# Cut indices strictly inside (low, high) along one axis, in gcell steps
proc cuts_inside {low high} {
  set first [expr {$low / $::gcell_size + 1}]
  set last [expr {($high - 1) / $::gcell_size}]
  return [list $first $last]
}

# A shape counts once a net at each cut for its track (wires) or gcell (guides)
proc record {kind layer x0 y0 x1 y1 across} {
  upvar #0 seen_$kind seen
  foreach name $::box_names {
    if {[lsearch -exact $::box_layers($name) $layer] < 0} {
      continue
    }
    lassign $::box($name) bx0 by0 bx1 by1
    if {$::is_horizontal($layer)} {
      set centre [expr {($y0 + $y1) / 2}]
      if {$centre < $by0 || $centre > $by1} {
        continue
      }
      lassign [cuts_inside [expr {max($x0, $bx0)}] [expr {min($x1, $bx1)}]] first last
    } else {
      set centre [expr {($x0 + $x1) / 2}]
      if {$centre < $bx0 || $centre > $bx1} {
        continue
      }
      lassign [cuts_inside [expr {max($y0, $by0)}] [expr {min($y1, $by1)}]] first last
    }
    for {set cut $first} {$cut <= $last} {incr cut} {
      set key "$name,$layer,$cut,$across"
      if {[info exists seen($key)]} {
        continue
      }
      set seen($key) 1
      incr ::count($kind,$name,$layer,$cut)
      if {$kind eq "wire" && [info exists ::trace_cut($name)] && $::trace_cut($name) == $cut
          && [lsearch -exact $::trace_layers($name) $layer] >= 0} {
        set ::crossing($name,$::current_net) 1
      }
    }
  }
}

# Nets that cross the middle cut of these boxes in the along direction are
# traced back to the block that drives them.
foreach name {A1 A2 V2-1 X2B-north} {
  lassign $box($name) bx0 by0 bx1 by1
  if {$box_kind($name) eq "h"} {
    set trace_layers($name) $horizontal
    lassign [cuts_inside $bx0 $bx1] first last
  } else {
    set trace_layers($name) $vertical
    lassign [cuts_inside $by0 $by1] first last
  }
  set trace_cut($name) [expr {($first + $last) / 2}]
}

# cuts of a box for one layer
proc clip_cuts {name layer} {
  lassign $::box($name) bx0 by0 bx1 by1
  if {$::is_horizontal($layer)} {
    return [cuts_inside $bx0 $bx1]
  }
  return [cuts_inside $by0 $by1]
}

# global routing guides
set guide_count 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  array unset seen_guide
  foreach guide [$net getGuides] {
    set shape [$guide getBox]
    set x0 [$shape xMin]
    set y0 [$shape yMin]
    set x1 [$shape xMax]
    set y1 [$shape yMax]
    if {![near_boxes $x0 $y0 $x1 $y1]} {
      continue
    }
    set layer [[$guide getLayer] getName]
    if {![info exists is_horizontal($layer)]} {
      continue
    }
    incr guide_count
    if {$is_horizontal($layer)} {
      set across [expr {($y0 + $y1) / 2 / $gcell_size}]
    } else {
      set across [expr {($x0 + $x1) / 2 / $gcell_size}]
    }
    record guide $layer $x0 $y0 $x1 $y1 $across
  }
}

# detailed routing, wires in their layer's direction only
set wire_count 0
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  array unset seen_wire
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    set layer [[$shape getTechLayer] getName]
    if {![info exists is_horizontal($layer)]} {
      continue
    }
    set x0 [$shape xMin]
    set y0 [$shape yMin]
    set x1 [$shape xMax]
    set y1 [$shape yMax]
    if {![near_boxes $x0 $y0 $x1 $y1]} {
      continue
    }
    if {$is_horizontal($layer) != ($x1 - $x0 > $y1 - $y0)} {
      continue
    }
    incr wire_count
    if {$is_horizontal($layer)} {
      set across [expr {($y0 + $y1) / 2}]
    } else {
      set across [expr {($x0 + $x1) / 2}]
    }
    set current_net $net
    record wire $layer $x0 $y0 $x1 $y1 $across
  }
}

# Supply shapes by layer, vias included, for the tracks they close
foreach layer_name $all_layers {
  set supply($layer_name) {}
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set shapes [$sbox getViaBoxes]
      } else {
        set shapes [list $sbox]
      }
      foreach item $shapes {
        set layer [[$item getTechLayer] getName]
        if {![info exists supply($layer)] || ![near_boxes [$item xMin] [$item yMin] [$item xMax] [$item yMax]]} {
          continue
        }
        lappend supply($layer) [list [$item xMin] [$item yMin] [$item xMax] [$item yMax]]
      }
    }
  }
}

# Tracks of a layer whose centre line lies in the box, and those of them that
# no supply shape closes anywhere along the box (its width and spacing apart).
proc track_counts {name layer_name} {
  lassign $::box($name) bx0 by0 bx1 by1
  set layer [$::tech findLayer $layer_name]
  set reach [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  set grid [$::block findTrackGrid $layer]
  if {$::is_horizontal($layer_name)} {
    set positions [$grid getGridY]
    set low $by0
    set high $by1
  } else {
    set positions [$grid getGridX]
    set low $bx0
    set high $bx1
  }
  set tracks {}
  foreach position $positions {
    if {$position >= $low && $position <= $high} {
      lappend tracks $position
    }
  }
  set spans {}
  foreach item $::supply($layer_name) {
    lassign $item x0 y0 x1 y1
    if {$::is_horizontal($layer_name) && $x1 > $bx0 && $x0 < $bx1 && $y1 + $reach > $low && $y0 - $reach < $high} {
      lappend spans [list [expr {$y0 - $reach}] [expr {$y1 + $reach}]]
    } elseif {!$::is_horizontal($layer_name) && $y1 > $by0 && $y0 < $by1 && $x1 + $reach > $low && $x0 - $reach < $high} {
      lappend spans [list [expr {$x0 - $reach}] [expr {$x1 + $reach}]]
    }
  }
  set closed 0
  foreach track $tracks {
    foreach span $spans {
      if {$track > [lindex $span 0] && $track < [lindex $span 1]} {
        incr closed
        break
      }
    }
  }
  return [list [llength $tracks] [expr {[llength $tracks] - $closed}]]
}

# Peak and mean over a box's cuts of one layer's count, or of the sum over
# layers of one direction, which share their cuts
proc cut_figures {kind name layers} {
  lassign [clip_cuts $name [lindex $layers 0]] first last
  set peak 0
  set total 0
  set cuts 0
  for {set cut $first} {$cut <= $last} {incr cut} {
    set value 0
    foreach layer $layers {
      if {[info exists ::count($kind,$name,$layer,$cut)]} {
        incr value $::count($kind,$name,$layer,$cut)
      }
    }
    set peak [expr {max($peak, $value)}]
    incr total $value
    incr cuts
  }
  set mean [expr {$cuts > 0 ? double($total) / $cuts : 0.0}]
  return [list $peak $mean $cuts]
}

proc report_line {name label runs layers} {
  lassign [cut_figures guide $name $layers] guide_peak guide_mean cuts
  lassign [cut_figures wire $name $layers] wire_peak wire_mean
  set tracks 0
  set free 0
  foreach layer $layers {
    lassign [track_counts $name $layer] layer_tracks layer_free
    incr tracks $layer_tracks
    incr free $layer_free
  }
  puts [format "%-9s %-5s %-6s %5d %5d (%6.1f) %5d (%6.1f) %7d %7d" $name $label $runs $cuts \
    $guide_peak $guide_mean $wire_peak $wire_mean $tracks $free]
}

# report
puts "database [file tail $database], gcell [expr {double($gcell_size) / $dbu}] um"
puts "walker [format %.3f $walker_width] x [format %.3f $walker_height] um, guides $guide_count and wire pieces $wire_count near the boxes"
foreach name $box_names {
  lassign $box($name) bx0 by0 bx1 by1
  puts [format "box %-9s (%.3f, %.3f) to (%.3f, %.3f) um" $name \
    [expr {double($bx0) / $dbu}] [expr {double($by0) / $dbu}] [expr {double($bx1) / $dbu}] [expr {double($by1) / $dbu}]]
}
puts ""
puts [format "%-9s %-5s %-6s %5s %14s %14s %7s %7s" box layer runs cuts "guides peak" "wires peak" tracks free]
foreach name $box_names {
  set along [expr {$box_kind($name) eq "h" ? $horizontal : $vertical}]
  set across [expr {$box_kind($name) eq "h" ? $vertical : $horizontal}]
  foreach runs {along across} {
    set layers {}
    foreach layer [set $runs] {
      if {[lsearch -exact $box_layers($name) $layer] >= 0} {
        lappend layers $layer
        report_line $name $layer $runs [list $layer]
      }
    }
    if {[llength $layers] > 1} {
      report_line $name all $runs $layers
    }
  }
}

# Repeaters are cells with one signal input and one signal output. The
# driving block is the first part of the driver's instance name (a walker
# copy for a walker pin), "port" for a top-level input, and the cells that
# synthesis left outside every block count together.
proc is_repeater {inst} {
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      incr outputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

proc driving_block {net} {
  for {set step 0} {$step < 100} {incr step} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      return [expr {[llength [$net getBTerms]] > 0 ? "port" : "undriven"}]
    }
    set inst [$driver getInst]
    if {![is_repeater $inst]} {
      set name [lindex [split [$inst getName] .] 0]
      return [expr {[string match u_* $name] ? $name : "top-level cells"}]
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL"} {
      return "undriven"
    }
  }
  return "repeater chain"
}

foreach name {A1 A2 V2-1 X2B-north} {
  array unset drivers
  set nets 0
  foreach key [array names crossing $name,*] {
    set net [lindex [split $key ,] 1]
    incr drivers([driving_block $net])
    incr nets
  }
  set rows {}
  foreach block_name [array names drivers] {
    lappend rows [list $drivers($block_name) $block_name]
  }
  set cut_um [expr {double($trace_cut($name) * $gcell_size) / $dbu}]
  set axis [expr {$box_kind($name) eq "h" ? "x" : "y"}]
  puts ""
  puts [format "nets along %s at %s = %.2f um by driving block: %d" $name $axis $cut_um $nets]
  foreach row [lsort -integer -decreasing -index 0 $rows] {
    puts [format "  %5d %s" {*}$row]
  }
}
puts ""
puts "ROUTE USAGE DONE: peaks over the gcell cuts of each box, means in parentheses"
