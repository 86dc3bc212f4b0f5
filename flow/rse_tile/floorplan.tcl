# rse_tile floorplan

source [file join [file dirname [file normalize [info script]]] setup.tcl]

flow_read_kit
read_verilog [flow_env NETLIST]
link_design [flow_env DESIGN]
flow_dont_use
flow_timing
flow_check_constraints $report_dir/floorplan_constraints.txt
set block [flow_block]

# walker origins from the gaps, each column and row in turn
set walker [[ord::get_db] findMaster $walker_master]
flow_require {$walker ne "NULL"} "no master $walker_master"
set walker_width [flow_um [$walker getWidth]]
set walker_height [flow_um [$walker getHeight]]
flow_require {[llength $gaps_x] == 4 && [llength $gaps_y] == 4} "gaps_x and gaps_y need four gaps each"
set column_x {}
set row_y {}
set at_x 0.0
set at_y 0.0
for {set index 0} {$index < 3} {incr index} {
  set at_x [expr {$at_x + [lindex $gaps_x $index]}]
  set at_y [expr {$at_y + [lindex $gaps_y $index]}]
  lappend column_x $at_x
  lappend row_y $at_y
  set at_x [expr {$at_x + $walker_width}]
  set at_y [expr {$at_y + $walker_height}]
}
foreach gap [concat $gaps_x $gaps_y] {
  flow_require {$gap > 0 && $gap <= $channel_max + 1e-6} "gap $gap um is not within 0 to $channel_max um"
}
foreach x $column_x y $row_y {
  flow_require {abs($x / $walker_grid_x - round($x / $walker_grid_x)) < 1e-6} "column at $x um is off the $walker_grid_x um grid"
  flow_require {abs($y / $walker_grid_y - round($y / $walker_grid_y)) < 1e-6} "row at $y um is off the $walker_grid_y um grid"
}

# outline
set die_x [expr {$at_x + [lindex $gaps_x 3]}]
set die_y [expr {$at_y + [lindex $gaps_y 3]}]
set hub_x [lindex $column_x 2]
set hub_y [lindex $row_y 2]
set notch_x [expr {$hub_x + [flow_snap $hub_width $walker_grid_x]}]
set notch_y [expr {$hub_y + [flow_snap $hub_width $walker_grid_y]}]
puts [format "floorplan: walker %.3f x %.3f, columns %s, rows %s" $walker_width $walker_height \
  [lmap x $column_x {format %.3f $x}] [lmap y $row_y {format %.3f $y}]]
puts [format "floorplan: die %.3f x %.3f, notch %.3f x %.3f from (%.3f, %.3f)" \
  $die_x $die_y [expr {$die_x - $notch_x}] [expr {$die_y - $notch_y}] $notch_x $notch_y]

# The die is the L itself, so rows and taps exist only where the tile has area.
set inset $core_inset
set die_area [list 0 0 $die_x 0 $die_x $notch_y $notch_x $notch_y $notch_x $die_y 0 $die_y]
set core_area [list $inset $inset \
  [expr {$die_x - $inset}] $inset \
  [expr {$die_x - $inset}] [expr {$notch_y - $inset}] \
  [expr {$notch_x - $inset}] [expr {$notch_y - $inset}] \
  [expr {$notch_x - $inset}] [expr {$die_y - $inset}] \
  $inset [expr {$die_y - $inset}]]
initialize_floorplan -die_area $die_area -core_area $core_area -site $site
source [file join [flow_env PLATFORM_DIR] openRoad make_tracks.tcl]

# walkers into their slots
set walkers [flow_insts_of $walker_master]
flow_require {[llength $walkers] == [dict size $walker_slots]} "expected [dict size $walker_slots] walkers"
foreach inst $walkers {
  set name [$inst getName]
  flow_require {[dict exists $walker_slots $name]} "walker $name has no slot"
  lassign [dict get $walker_slots $name] column row orient
  set x [lindex $column_x $column]
  set y [lindex $row_y $row]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# rows around the walkers, taps and end caps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $walker_halo -halo_width_y $walker_halo

# ports by pattern, each pattern's bits in order
proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    set found {}
    foreach term [[flow_block] getBTerms] {
      if {[string match $pattern [$term getName]]} {
        lappend found [$term getName]
      }
    }
    lappend names {*}[lsort -dictionary $found]
  }
  return $names
}

# Lays pins along one notch edge, nearest the inner corner first, on every
# pin_tracks-th track of each layer. The router counts the notch as an
# obstruction, so each pin stops notch_pin_gap short of the edge.
proc place_notch_pins {ports edge layers} {
  global notch_x notch_y die_x die_y pin_tracks pin_length notch_pin_gap notch_corner_keepout
  set tech [[ord::get_db] getTech]
  if {$edge eq "horizontal"} {
    set start [expr {$notch_x + $notch_corner_keepout}]
    set stop [expr {$die_x - $notch_corner_keepout}]
  } else {
    set start [expr {$notch_y + $notch_corner_keepout}]
    set stop [expr {$die_y - $notch_corner_keepout}]
  }
  set slots {}
  foreach layer_name $layers {
    set layer [$tech findLayer $layer_name]
    set grid [[flow_block] findTrackGrid $layer]
    set tracks [expr {$edge eq "horizontal" ? [$grid getGridX] : [$grid getGridY]}]
    set count 0
    foreach track $tracks {
      set at [flow_um $track]
      if {$at < $start || $at > $stop} {
        continue
      }
      if {$count % $pin_tracks == 0} {
        lappend slots [list $at $layer_name [flow_um [$layer getWidth]]]
      }
      incr count
    }
  }
  set slots [lsort -real -index 0 $slots]
  flow_require {[llength $slots] >= [llength $ports]} "notch $edge edge has [llength $slots] slots for [llength $ports] pins"
  foreach port $ports slot [lrange $slots 0 [expr {[llength $ports] - 1}]] {
    lassign $slot at layer width
    if {$edge eq "horizontal"} {
      set location [list $at [expr {$notch_y - $notch_pin_gap - $pin_length / 2.0}]]
      set size [list $width $pin_length]
    } else {
      set location [list [expr {$notch_x - $notch_pin_gap - $pin_length / 2.0}] $at]
      set size [list $pin_length $width]
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size
  }
}

source [file join $tile_flow_dir pdn.tcl]

# clock trunk sites and bands, kept free for the clock stage
source [file join $tile_flow_dir trunk.tcl]
trunk_reserve [trunk_frame] [flow_env RESULT_DIR]/trunk_plan.tsv

# AXI pins on the notch edges
place_notch_pins [ports_matching {axi_rvalid axi_rready axi_rid* axi_rresp* axi_rlast axi_rdata*}] horizontal $r_pin_layers
place_notch_pins [ports_matching {axi_arvalid axi_arready axi_arid* axi_araddr* axi_arlen* axi_arsize* axi_arburst*}] vertical $ar_pin_layers

# west and south pins from the pin file
set pin_rows [open $pin_file]
set placed_from_file 0
while {[gets $pin_rows line] >= 0} {
  if {[string match "#*" $line] || [string match "pin,*" $line]} {
    continue
  }
  lassign [split $line ,] port direction layer edge offset gap x y
  if {$edge ni $pin_file_edges} {
    continue
  }
  flow_require {[$block findBTerm $port] ne "NULL"} "pin file names $port, which the netlist does not have"
  place_pin -pin_name $port -layer $layer -location [list $x $y]
  incr placed_from_file
}
close $pin_rows
flow_require {$placed_from_file > 0} "no west or south pin in $pin_file"
puts "floorplan: $placed_from_file west and south pins placed from $pin_file"

set unplaced 0
foreach term [$block getBTerms] {
  if {[$term getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    incr unplaced
  }
}
flow_require {$unplaced == 0} "$unplaced pins left unplaced"

# scan flops in place of the plain ones, under the same names
scan_swap $scan_enable

# spare sets, fixed, their flops on the clock until the clock stage
source [file join $tile_flow_dir spares.tcl]
spare_place_sets [spare_tile_points] clk
spare_report
global_connect

# Puts every instance that matches a pattern, and is in no group yet, into a
# new region of the given boxes. Boxes are clipped to the core.
proc group_instances {name boxes patterns} {
  global core_inset die_x die_y
  set block [flow_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set x1 [expr {max($x1, $core_inset)}]
    set y1 [expr {max($y1, $core_inset)}]
    set x2 [expr {min($x2, $die_x - $core_inset)}]
    set y2 [expr {min($y2, $die_y - $core_inset)}]
    odb::dbBox_create $region [flow_dbu $x1] [flow_dbu $y1] [flow_dbu $x2] [flow_dbu $y2]
  }
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  puts "floorplan: group $name holds $count instances"
  return $count
}

# channel banks beside their walkers' pins
foreach {name spec} $channel_groups {
  lassign $spec row column patterns
  set x1 [lindex $column_x $column]
  set x2 [expr {$x1 + $walker_width}]
  if {$name in $west_groups} {
    set x1 0
  }
  set y1 [expr {[lindex $row_y $row] + $walker_height}]
  set y2 [expr {$y1 + [lindex $gaps_y [expr {$row + 1}]]}]
  set count [group_instances $name [list [list $x1 $y1 $x2 $y2]] $patterns]
  flow_require {$count > 0} "group $name matched no instance"
}

# command input stage in the west margin beside its row
set y1 [lindex $row_y $command_row]
set count [group_instances command_input [list [list 0 $y1 [lindex $column_x 0] [expr {$y1 + $walker_height}]]] \
  $command_group]
flow_require {$count > 0} "group command_input matched no instance"

# The hub takes the band inside both notch edges, V2 beside row 2 and the
# crossing with channel B.
set hub_boxes [list \
  [list $hub_x $hub_y $die_x $notch_y] \
  [list $hub_x $notch_y $notch_x $die_y] \
  [list [expr {$hub_x - [lindex $gaps_x 2]}] [expr {$hub_y - [lindex $gaps_y 2]}] $hub_x $die_y]]
set count [group_instances hub $hub_boxes $hub_patterns]
flow_require {$count > 0} "hub group matched no instance"

# Every bus leaves the hub at its corner with V2 and channel B, and the placer
# packs the copies there up to 95% of the rows, which the detailed router
# cannot wire. A partial blockage caps the density of the hub's west end.
foreach box $hub_exit_boxes {
  lassign $box x1 y1 x2 y2
  create_blockage -region [list [expr {$hub_x + $x1}] [expr {$hub_y + $y1}] [expr {$hub_x + $x2}] [expr {$hub_y + $y2}]] \
    -max_density $hub_exit_density
}

# The gates that an input port reaches within a few levels join the group of
# its stage: the vote below put cmd_ready's five-input gate beside the hub,
# whose flags are its other inputs, and cmd_valid then ran 270 um out and back
# within its cycle (run E3, -73 ps at SS).
foreach {name ports} $port_cone_groups {
  set group [$block findGroup $name]
  flow_require {$group ne "NULL"} "no group $name for the gates behind $ports"
  set nets {}
  foreach port $ports {
    set bterm [$block findBTerm $port]
    flow_require {$bterm ne "NULL"} "no port $port"
    lappend nets [$bterm getNet]
  }
  set joined 0
  for {set level 0} {$level < $port_cone_depth} {incr level} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![$iterm isInputSignal] || [$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]
            || [regexp {^(SDF|DFF|ICG)} $master]} {
          continue
        }
        $group addInst $inst
        incr joined
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  puts "floorplan: $joined gates behind $ports join group $name"
}

# A free gate whose every load lies in one group joins that group, pass after
# pass, so that a register's own next-state logic stays beside it. By votes
# alone the gates of the dispatcher's live flags followed their predecoded IDs
# into a bank 300 um away, and each flag's loop then ran out and back.
set joined 0
set changed 1
while {$changed} {
  set changed 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst getPlacementStatus] ni {NONE UNPLACED}} {
      continue
    }
    set target ""
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        set target ""
        break
      }
      foreach load [$net getITerms] {
        if {[$load getInst] eq $inst} {
          continue
        }
        set group [[$load getInst] getGroup]
        if {$group eq "NULL" || ($target ne "" && [$group getName] ne $target)} {
          set target ""
          break
        }
        set target [$group getName]
      }
      if {$target eq ""} {
        break
      }
    }
    if {$target ne ""} {
      [$block findGroup $target] addInst $inst
      incr joined
      set changed 1
    }
  }
}
puts "floorplan: $joined gates join the one group of all their loads"

# Synthesis names the registers by module but numbers the gates, and the placer
# keeps cells of no group out of every region. Each free gate therefore joins
# the group that most of its neighbours on small nets belong to, pass after
# pass, so that the logic stays with its registers.
set free {}
foreach inst [$block getInsts] {
  if {[$inst getGroup] eq "NULL" && [$inst getPlacementStatus] in {NONE UNPLACED}} {
    lappend free $inst
  }
}
set passes 0
while {[llength $free] > 0 && $passes < $group_vote_passes} {
  set left {}
  foreach inst $free {
    set votes [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      set pins [$net getITerms]
      if {[llength $pins] > $group_vote_net_limit} {
        continue
      }
      foreach other $pins {
        set group [[$other getInst] getGroup]
        if {$group ne "NULL"} {
          dict incr votes [$group getName]
        }
      }
    }
    if {[dict size $votes] == 0} {
      lappend left $inst
      continue
    }
    set winner [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    [$block findGroup $winner] addInst $inst
  }
  if {[llength $left] == [llength $free]} {
    break
  }
  set free $left
  incr passes
}
puts "floorplan: [llength $free] cells left in no group after $passes passes"
foreach group [$block getGroups] {
  puts "floorplan: group [$group getName] holds [llength [$group getInsts]] instances with its gates"
}

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $report_dir/floorplan_grid_$net.rpt
}
set figures [flow_area_figures]
flow_write_summary $report_dir/floorplan_summary.txt $figures
puts [format "floorplan: utilization %.2f%% with scan flops, die %.3f x %.3f um" \
  [expr {100 * [dict get $figures utilization]}] [dict get $figures die_width] [dict get $figures die_height]]

flow_save_stage floorplan
