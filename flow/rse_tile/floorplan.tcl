# rse_tile floorplan

source [file join [file dirname [file normalize [info script]]] setup.tcl]

flow_read_kit
read_verilog [flow_env NETLIST]
link_design [flow_env DESIGN]
flow_dont_use
flow_timing
flow_check_constraints $report_dir/floorplan_constraints.txt
set block [flow_block]

# slot pitch from the walker's own size
set walker [[ord::get_db] findMaster $walker_master]
flow_require {$walker ne "NULL"} "no master $walker_master"
set walker_width [flow_um [$walker getWidth]]
set walker_height [flow_um [$walker getHeight]]
set pitch_x [flow_snap [expr {$walker_width + $channel_max}] $walker_grid_x]
set pitch_y [flow_snap [expr {$walker_height + $channel_max}] $walker_grid_y]
set channel_x [expr {$pitch_x - $walker_width}]
set channel_y [expr {$pitch_y - $walker_height}]
flow_require {$channel_x > 0 && $channel_y > 0} "walker grid leaves no channel"
set margin_x [flow_snap_up $edge_margin $walker_grid_x]
set margin_y [flow_snap_up $edge_margin $walker_grid_y]

# outline
set die_x [flow_snap_up [expr {2 * $margin_x + 2 * $pitch_x + $walker_width}] $walker_grid_x]
set die_y [flow_snap_up [expr {2 * $margin_y + 2 * $pitch_y + $walker_height}] $walker_grid_y]
set hub_x [expr {$margin_x + 2 * $pitch_x}]
set hub_y [expr {$margin_y + 2 * $pitch_y}]
set notch_x [expr {$hub_x + [flow_snap $hub_width $walker_grid_x]}]
set notch_y [expr {$hub_y + [flow_snap $hub_width $walker_grid_y]}]
puts [format "floorplan: walker %.3f x %.3f, pitch %.3f x %.3f, channels %.3f x %.3f" \
  $walker_width $walker_height $pitch_x $pitch_y $channel_x $channel_y]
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
  set x [expr {$margin_x + $column * $pitch_x}]
  set y [expr {$margin_y + $row * $pitch_y}]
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

# AXI pins on the notch edges
place_notch_pins [ports_matching {axi_rvalid axi_rready axi_rid* axi_rresp* axi_rlast axi_rdata*}] horizontal $r_pin_layers
place_notch_pins [ports_matching {axi_arvalid axi_arready axi_arid* axi_araddr* axi_arlen* axi_arsize* axi_arburst*}] vertical $ar_pin_layers

# west and south pins
set channel_a_y [expr {$margin_y + $walker_height + $channel_y / 2.0}]
set channel_b_y [expr {$margin_y + $pitch_y + $walker_height + $channel_y / 2.0}]
set vertical_channel_x [expr {$margin_x + $pitch_x + $walker_width + $channel_x / 2.0}]
set span [expr {$west_span / 2.0}]
set_io_pin_constraint -pin_names [ports_matching $command_pins] \
  -region [format "left:%.3f-%.3f" [expr {$channel_b_y - $span}] [expr {$channel_b_y + $span}]]
set_io_pin_constraint -pin_names [ports_matching $result_pins] \
  -region [format "left:%.3f-%.3f" [expr {$channel_a_y - $span}] [expr {$channel_a_y + $span}]]
set span [expr {$test_span / 2.0}]
set_io_pin_constraint -pin_names [ports_matching $test_pins] \
  -region [format "bottom:%.3f-%.3f" [expr {$vertical_channel_x - $span}] [expr {$vertical_channel_x + $span}]]
set ahb_start [expr {$vertical_channel_x + $span + 1.0}]
set_io_pin_constraint -pin_names [ports_matching $ahb_pins] \
  -region [format "bottom:%.3f-%.3f" $ahb_start [expr {$ahb_start + $ahb_span}]]
place_pins -hor_layers $west_pin_layers -ver_layers $south_pin_layers -min_distance $pin_tracks -min_distance_in_tracks

set unplaced 0
foreach term [$block getBTerms] {
  if {[$term getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    incr unplaced
  }
}
flow_require {$unplaced == 0} "$unplaced pins left unplaced"

# scan flops in place of the plain ones, under the same names
scan_swap $scan_enable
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
  lassign $spec channel column patterns
  set x1 [expr {$margin_x + $column * $pitch_x}]
  set x2 [expr {$x1 + $walker_width}]
  if {$name in $west_groups} {
    set x1 0
  }
  set row [expr {$channel eq "A" ? 0 : 1}]
  set y1 [expr {$margin_y + $row * $pitch_y + $walker_height}]
  set y2 [expr {$y1 + $channel_y}]
  set count [group_instances $name [list [list $x1 $y1 $x2 $y2]] $patterns]
  flow_require {$count > 0} "group $name matched no instance"
}

# The hub takes the band inside both notch edges, the vertical channel beside
# it and the crossing with channel B.
set hub_boxes [list \
  [list $hub_x $hub_y $die_x $notch_y] \
  [list $hub_x $notch_y $notch_x $die_y] \
  [list [expr {$hub_x - $channel_x}] [expr {$hub_y - $channel_y}] $hub_x $die_y]]
set count [group_instances hub $hub_boxes $hub_patterns]
flow_require {$count > 0} "hub group matched no instance"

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
