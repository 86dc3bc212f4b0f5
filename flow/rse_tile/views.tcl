# rse_tile hand-off views: the abstract and one corner's timing model

source [file join [file dirname [file normalize [info script]]] setup.tcl]
source [file join $tile_flow_dir .. lib corners.tcl]
set role [flow_env VIEW_ROLE]
set result_dir [flow_env RESULT_DIR]

# The interface constraints give every input a driving cell, the clock ports
# too. A model writer can count a clock port's driver into every arc, as
# OpenROAD's does, so clock ports keep none in this session.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set ports [lmap port [lindex $args end] {
    if {[get_full_name $port] in $clock_ports} continue
    set port
  }]
  views_set_driving_cell {*}[lrange $args 0 end-1] $ports
}

# One corner a session, with the walkers' view of the same corner
foreach lef [flow_env LEF_FILES] {
  read_lef $lef
}
set walker_libs [string map [list _slow.lib _$role.lib] [flow_env MACRO_LIBS]]
foreach lib [concat [flow_env CELL_LIBS] $walker_libs] {
  read_liberty $lib
}
read_db [flow_env STAGE_IN]
flow_timing
tile_timing_after_tree
read_spef [flow_env VIEW_SPEF]

write_timing_model -library_name rse_tile_$role -cell_name rse_tile $result_dir/rse_tile_$role.lib

# strips along the notch edges, closed between the openings of a layer
proc views_strip {from to cuts} {
  set spans {}
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut low high
    if {$low > $from} {
      lappend spans [list $from $low]
    }
    set from [expr {max($from, $high)}]
  }
  if {$from < $to} {
    lappend spans [list $from $to]
  }
  return $spans
}

# The abstract comes with the slow view.
if {$role eq "slow"} {
  set lef_file $result_dir/rse_tile.lef
  write_abstract_lef -bloat_occupied_layers $lef_file

  # The abstract blocks the bounding box of each layer in use, the notch too.
  # Its obstruction is written again as the L, less the gap between each
  # notch pin and its notch edge, where the neighbour's wires meet the pins.
  # Each opening is a spacing wider than its pin on either side.
  set block [flow_block]
  set die [$block getDieArea]
  set width [$die xMax]
  set height [$die yMax]
  set corners [lmap point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    if {$x in [list 0 $width] || $y in [list 0 $height]} continue
    set point
  }]
  flow_require {[llength $corners] == 1} "views: the die is no L with one notch"
  lassign [lindex $corners 0] notch_x notch_y
  set gap [flow_dbu $notch_pin_gap]

  set openings [dict create]
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        set spacing [[$box getTechLayer] getSpacing]
        if {[$box yMax] == $notch_y - $gap && [$box xMin] >= $notch_x} {
          dict lappend openings $layer [list horizontal [expr {[$box xMin] - $spacing}] [expr {[$box xMax] + $spacing}]]
        } elseif {[$box xMax] == $notch_x - $gap && [$box yMin] >= $notch_y} {
          dict lappend openings $layer [list vertical [expr {[$box yMin] - $spacing}] [expr {[$box yMax] + $spacing}]]
        }
      }
    }
  }
  flow_require {[dict size $openings] > 0} "views: no pin stops [format %.3f $notch_pin_gap] um short of a notch edge"

  set file [open $lef_file]
  set text [read $file]
  close $file
  flow_require {[regexp -indices {\n  OBS\n(.*?)\n  END\n} $text whole]} "views: no obstruction in $lef_file"
  set layers [regexp -all -inline {LAYER (\S+) ;} [string range $text {*}$whole]]
  set obstruction "\n  OBS\n"
  foreach {match layer} $layers {
    set rects [list [list 0 0 $width [expr {$notch_y - $gap}]] \
      [list 0 [expr {$notch_y - $gap}] [expr {$notch_x - $gap}] $height]]
    set cuts [dict create horizontal {} vertical {}]
    if {[dict exists $openings $layer]} {
      foreach opening [dict get $openings $layer] {
        lassign $opening edge low high
        dict lappend cuts $edge [list $low $high]
      }
    }
    foreach span [views_strip [expr {$notch_x - $gap}] $width [dict get $cuts horizontal]] {
      lappend rects [list [lindex $span 0] [expr {$notch_y - $gap}] [lindex $span 1] $notch_y]
    }
    foreach span [views_strip $notch_y $height [dict get $cuts vertical]] {
      lappend rects [list [expr {$notch_x - $gap}] [lindex $span 0] $notch_x [lindex $span 1]]
    }
    append obstruction "    LAYER $layer ;\n"
    foreach rect $rects {
      append obstruction [format "     RECT  %.3f %.3f %.3f %.3f ;\n" {*}[lmap value $rect {flow_um $value}]]
    }
  }
  append obstruction "  END\n"
  set file [open $lef_file w]
  puts -nonewline $file [string replace $text {*}$whole $obstruction]
  close $file

  # The written obstruction, read back, must leave every opening and the notch free.
  set file [open $lef_file]
  set text [read $file]
  close $file
  regexp {\n  OBS\n(.*?)\n  END\n} $text whole body
  set written [dict create]
  foreach line [split $body \n] {
    if {[regexp {LAYER (\S+) ;} $line -> layer]} {
      continue
    }
    if {[regexp {RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x1 y1 x2 y2]} {
      dict lappend written $layer [lmap value [list $x1 $y1 $x2 $y2] {flow_dbu $value}]
    }
  }
  set keepouts [list [list notch $notch_x $notch_y $width $height]]
  dict for {layer list} $openings {
    foreach opening $list {
      lassign $opening edge low high
      if {$edge eq "horizontal"} {
        lappend keepouts [list $layer $low [expr {$notch_y - $gap}] $high $notch_y]
      } else {
        lappend keepouts [list $layer [expr {$notch_x - $gap}] $low $notch_x $high]
      }
    }
  }
  set covered 0
  foreach keepout $keepouts {
    lassign $keepout layer x1 y1 x2 y2
    set checked [expr {$layer eq "notch" ? [dict keys $written] : [list $layer]}]
    foreach name $checked {
      foreach rect [dict get $written $name] {
        lassign $rect left bottom right top
        if {$left < $x2 && $right > $x1 && $bottom < $y2 && $top > $y1} {
          incr covered
        }
      }
    }
  }
  flow_require {$covered == 0} "views: $covered obstruction shapes cover a notch pin's gap or the notch"
  puts "views: [expr {[llength $keepouts] - 1}] notch pin gaps on [dict keys $openings] and the notch left open"
}
