# rse_tile clock trunk: sites, buffers and wiring, found from the placed walkers

# Walker edges by column and row, the gaps between them and the channels
proc trunk_frame {} {
  global walker_slots walker_width walker_height hub_width core_inset
  set block [flow_block]
  set frame [dict create]
  foreach {name slot} $walker_slots {
    lassign $slot column row
    set inst [$block findInst $name]
    flow_require {$inst ne "NULL"} "trunk: no walker $name"
    set box [$inst getBBox]
    dict set frame left_$column [flow_um [$box xMin]]
    dict set frame right_$column [flow_um [$box xMax]]
    dict set frame bottom_$row [flow_um [$box yMin]]
    dict set frame top_$row [flow_um [$box yMax]]
    set pin [$inst findITerm clk]
    set pin_box [$pin getBBox]
    dict set frame pin_$name [list [flow_um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]] \
      [flow_um [$pin_box yMax]] $row]
  }
  set die [$block getDieArea]
  dict set frame die_x [flow_um [$die xMax]]
  dict set frame die_y [flow_um [$die yMax]]
  dict set frame v1 [expr {([dict get $frame right_0] + [dict get $frame left_1]) / 2.0}]
  dict set frame v2 [expr {([dict get $frame right_1] + [dict get $frame left_2]) / 2.0}]
  dict set frame west [expr {([dict get $frame left_0] + $core_inset) / 2.0}]
  dict set frame south [expr {([dict get $frame bottom_0] + $core_inset) / 2.0}]
  dict set frame a [expr {([dict get $frame top_0] + [dict get $frame bottom_1]) / 2.0}]
  dict set frame b [expr {([dict get $frame top_1] + [dict get $frame bottom_2]) / 2.0}]
  dict set frame c [expr {([dict get $frame top_2] + [dict get $frame die_y] - $core_inset) / 2.0}]
  dict set frame row2 [expr {([dict get $frame bottom_2] + [dict get $frame top_2]) / 2.0}]
  dict set frame hub_x [expr {[dict get $frame left_2] + $hub_width / 2.0}]
  dict set frame hub_y [expr {[dict get $frame bottom_2] + $hub_width / 2.0}]
  dict set frame res [expr {([dict get $frame left_0] + [dict get $frame right_0]) / 2.0}]
  dict set frame bmid [expr {([lindex [dict get $frame pin_u_walker_4] 0] + [lindex [dict get $frame pin_u_walker_5] 0]) / 2.0}]
  return $frame
}

# An anchor is {x y}, each a name in the frame or walker:NAME, whose clk pin
# gives x, or whose channel gives y.
proc trunk_anchor {frame anchor} {
  lassign $anchor x_name y_name
  set point {}
  foreach name [list $x_name $y_name] axis {0 1} {
    if {[regexp {^walker:(.+)$} $name -> walker]} {
      lassign [dict get $frame pin_$walker] pin_x pin_y row
      set channel [lindex {a b c} $row]
      lappend point [expr {$axis == 0 ? $pin_x : [dict get $frame $channel]}]
    } elseif {$name eq "hub"} {
      lappend point [dict get $frame [expr {$axis == 0 ? "hub_x" : "hub_y"}]]
    } else {
      lappend point [dict get $frame $name]
    }
  }
  return $point
}

proc trunk_columns {anchor} {
  if {[dict exists $::trunk_narrow_sites $anchor]} {
    return [dict get $::trunk_narrow_sites $anchor]
  }
  return $::trunk_site_columns
}

# Sites: every anchor holds the cells whose node names it, side by side in one
# row. Returns a dict of anchor -> {x1 y1 x2 y2 cells}.
proc trunk_sites {frame} {
  global trunk_nodes trunk_taps trunk_site_pitch trunk_site_margin row_height
  set groups [dict create]
  foreach {node parent anchor cell} $trunk_nodes {
    dict lappend groups $anchor ctrunk_$node
  }
  foreach {tap driver anchor cell} $trunk_taps {
    dict lappend groups $anchor ctap_$tap
  }
  set sites [dict create]
  dict for {anchor cells} $groups {
    lassign [trunk_anchor $frame $anchor] x y
    set columns [expr {min([llength $cells], [trunk_columns $anchor])}]
    set rows [expr {([llength $cells] + $columns - 1) / $columns}]
    set width [expr {$columns * $trunk_site_pitch + 2 * $trunk_site_margin}]
    set y1 [expr {floor(($y - $::core_inset) / $row_height) * $row_height + $::core_inset}]
    set x1 [flow_snap [expr {$x - $width / 2.0}] 0.054]
    dict set sites $anchor [list $x1 $y1 [expr {$x1 + $width}] [expr {$y1 + $rows * $row_height}] $cells]
  }
  return $sites
}

# Boxes of the placed cells, and of the special wires on each layer
proc trunk_obstacles {} {
  set cells {}
  foreach inst [[flow_block] getInsts] {
    if {[$inst getPlacementStatus] ni {NONE UNPLACED}} {
      set box [$inst getBBox]
      lappend cells [list [flow_um [$box xMin]] [flow_um [$box yMin]] [flow_um [$box xMax]] [flow_um [$box yMax]]]
    }
  }
  set wires [dict create]
  foreach net [[flow_block] getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} {
          set via [$wire getBlockVia]
          if {$via eq "NULL"} {
            set via [$wire getTechVia]
          }
          set layers [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]
        } else {
          set layers [list [[$wire getTechLayer] getName]]
        }
        set box [list [flow_um [$wire xMin]] [flow_um [$wire yMin]] [flow_um [$wire xMax]] [flow_um [$wire yMax]]]
        foreach layer $layers {
          dict lappend wires $layer $box
        }
      }
    }
  }
  return [list $cells $wires]
}

proc trunk_overlaps {boxes x1 y1 x2 y2} {
  foreach box $boxes {
    lassign $box a b c d
    if {$a < $x2 && $c > $x1 && $b < $y2 && $d > $y1} {
      return 1
    }
  }
  return 0
}

# The floorplan keeps the sites free of cells, each moved along its row
# clear of the taps, and finds for each straight run of the trunk a band of
# its layer that the grid leaves free. Both go into the plan file.
proc trunk_reserve {frame plan_file} {
  global trunk_runs trunk_corridor_width
  lassign [trunk_obstacles] cell_boxes wire_boxes
  set out [open $plan_file w]
  puts $out "kind\tname\tlayer\tx1\ty1\tx2\ty2"
  dict for {anchor site} [trunk_sites $frame] {
    lassign $site x1 y1 x2 y2 cells
    set width [expr {$x2 - $x1}]
    set height [expr {$y2 - $y1}]
    set placed 0
    foreach shift {0 0.54 -0.54 1.08 -1.08 1.62 -1.62 2.16 -2.16 2.7 -2.7 3.24 -3.24} {
      foreach rows {0 1 -1 2 -2} {
        set a [expr {$x1 + $shift}]
        set b [expr {$y1 + $rows * $::row_height}]
        if {![trunk_overlaps $cell_boxes $a $b [expr {$a + $width}] [expr {$b + $height}]]} {
          set placed 1
          break
        }
      }
      if {$placed} {
        break
      }
    }
    if {!$placed} {
      foreach box $cell_boxes {
        lassign $box c1 c2 c3 c4
        if {$c1 < $x2 + 4 && $c3 > $x1 - 4 && $c2 < $y2 + 1 && $c4 > $y1 - 1} {
          puts "trunk: near $anchor ($x1 $y1 $x2 $y2): $box"
        }
      }
    }
    flow_require {$placed} "trunk: no free site near $anchor"
    odb::dbBlockage_create [flow_block] [flow_dbu $a] [flow_dbu $b] [flow_dbu [expr {$a + $width}]] \
      [flow_dbu [expr {$b + $height}]]
    puts $out [format "site\t%s\t-\t%.3f\t%.3f\t%.3f\t%.3f" [join $cells ,] $a $b [expr {$a + $width}] \
      [expr {$b + $height}]]
  }

  foreach {name from to layer} $trunk_runs {
    lassign [trunk_anchor $frame $from] xa ya
    lassign [trunk_anchor $frame $to] xb yb
    set vertical [expr {abs($xa - $xb) < 0.01}]
    set low [expr {$vertical ? min($ya, $yb) : min($xa, $xb)}]
    set high [expr {$vertical ? max($ya, $yb) : max($xa, $xb)}]
    set centre [expr {$vertical ? $xa : $ya}]
    set found 0
    for {set step 0} {$step < 80 && !$found} {incr step} {
      set offset [expr {($step % 2 ? -1 : 1) * ($step + 1) / 2 * 0.1}]
      set a [expr {$centre + $offset - $trunk_corridor_width / 2.0}]
      set b [expr {$a + $trunk_corridor_width}]
      set box [expr {$vertical ? [list $a $low $b $high] : [list $low $a $high $b]}]
      if {![dict exists $wire_boxes $layer] || ![trunk_overlaps [dict get $wire_boxes $layer] {*}$box]} {
        set found 1
      }
    }
    flow_require {$found} "trunk: the grid leaves no $layer band for run $name"
    puts $out [format "corridor\t%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f" $name $layer {*}$box]
  }
  close $out
}

# The sites of the plan file: cell -> {x y}, and their boxes
proc trunk_read_plan {plan_file} {
  set slots [dict create]
  set boxes {}
  set file [open $plan_file]
  gets $file
  while {[gets $file line] >= 0} {
    lassign [split $line \t] kind names layer x1 y1 x2 y2
    if {$kind ne "site"} {
      continue
    }
    lappend boxes [list $x1 $y1 $x2 $y2]
    set columns [expr {int(round(($x2 - $x1 - 2 * $::trunk_site_margin) / $::trunk_site_pitch))}]
    set index 0
    foreach cell [split $names ,] {
      set column [expr {$index % $columns}]
      set row [expr {$index / $columns}]
      dict set slots $cell [list [expr {$x1 + $::trunk_site_margin + $column * $::trunk_site_pitch}] \
        [expr {$y1 + $row * $::row_height + 0.01}]]
      incr index
    }
  }
  close $file
  return [list $slots $boxes]
}

proc trunk_release_sites {boxes} {
  foreach blockage [[flow_block] getBlockages] {
    set box [$blockage getBBox]
    set found [list [flow_um [$box xMin]] [flow_um [$box yMin]] [flow_um [$box xMax]] [flow_um [$box yMax]]]
    foreach wanted $boxes {
      set same 1
      foreach a $found b $wanted {
        if {abs($a - $b) > 0.002} {
          set same 0
        }
      }
      if {$same} {
        odb::dbBlockage_destroy $blockage
        break
      }
    }
  }
}

# Places a new cell at a point, legal on the row below it
proc trunk_place {name master_name x y} {
  set block [flow_block]
  set master [[ord::get_db] findMaster $master_name]
  flow_require {$master ne "NULL"} "trunk: no cell $master_name"
  set inst [odb::dbInst_create $block $master $name]
  set row_found NULL
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[flow_dbu $y] >= [$box yMin] && [flow_dbu $y] < [$box yMax]
        && [flow_dbu $x] >= [$box xMin] && [flow_dbu $x] < [$box xMax]} {
      set row_found $row
      break
    }
  }
  flow_require {$row_found ne "NULL"} "trunk: no row under $name at ($x, $y)"
  set box [$row_found getBBox]
  set site [[$row_found getSite] getWidth]
  set origin_x [expr {[$box xMin] + (([flow_dbu $x] - [$box xMin]) / $site) * $site}]
  $inst setOrient [$row_found getOrient]
  $inst setLocation $origin_x [$box yMin]
  $inst setPlacementStatus FIRM
  return $inst
}

proc trunk_connect {inst net} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $net
    }
  }
}

# A trunk cell's output net is named apart from the cell: a parasitics file
# names an inner node NET:INDEX, and a timer that finds a cell of that name
# takes the node for a pin and drops it (net ctap_w0 beside cell ctap_w0 lost
# its wire in sign-off's timing of run E3).
proc trunk_net_name {inst_name} {
  return ${inst_name}_net
}

proc trunk_output_net {inst} {
  set net [odb::dbNet_create [flow_block] [trunk_net_name [$inst getName]]]
  $net setSigType CLOCK
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  return $net
}

# Group of a sink: the first group whose pattern matches the instance
proc trunk_group_of {name} {
  foreach {group patterns} $::clock_groups {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $group
      }
    }
  }
  return ""
}

# Builds the trunk on the sites and moves every sink of the clock port onto
# its tap, a walker's clk pin onto its own. Non-walker taps get a chain of
# padding buffers; returns the nets that the local trees start from.
proc trunk_build {plan_file port_name {every_tap_loaded 1}} {
  global trunk_nodes trunk_taps clock_group_taps trunk_pad_cell
  set block [flow_block]
  lassign [trunk_read_plan $plan_file] slots boxes
  trunk_release_sites $boxes

  set port_net [[$block findBTerm $port_name] getNet]
  set sinks [$port_net getITerms]
  set cells [dict create]
  foreach {node parent anchor cell} $trunk_nodes {
    flow_require {[dict exists $slots ctrunk_$node]} "trunk: ctrunk_$node has no site in $plan_file"
    dict set cells $node [trunk_place ctrunk_$node $cell {*}[dict get $slots ctrunk_$node]]
  }
  foreach {tap driver anchor cell} $trunk_taps {
    flow_require {[dict exists $slots ctap_$tap]} "trunk: ctap_$tap has no site in $plan_file"
    dict set cells tap_$tap [trunk_place ctap_$tap $cell {*}[dict get $slots ctap_$tap]]
  }

  # wiring, each cell's output net named after it
  set nets [dict create]
  foreach {node parent anchor cell} $trunk_nodes {
    dict set nets $node [trunk_output_net [dict get $cells $node]]
  }
  foreach {node parent anchor cell} $trunk_nodes {
    trunk_connect [dict get $cells $node] [expr {$parent eq "" ? $port_net : [dict get $nets $parent]}]
  }
  set roots [dict create]
  foreach {tap driver anchor cell} $trunk_taps {
    set inst [dict get $cells tap_$tap]
    trunk_connect $inst [dict get $nets $driver]
    dict set nets tap_$tap [trunk_output_net $inst]
    dict set roots $tap [dict get $nets tap_$tap]
    dict set ::trunk_pads $tap [list [trunk_net_name ctap_$tap] 0]
  }

  # sinks onto their taps
  set moved [dict create]
  foreach iterm $sinks {
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[string match ctrunk_* $name]} {
      continue
    }
    set group [trunk_group_of $name]
    flow_require {$group ne "" && [dict exists $clock_group_taps $group]} "trunk: $name is in no group with a tap"
    set tap [dict get $clock_group_taps $group]
    $iterm disconnect
    $iterm connect [dict get $roots $tap]
    dict incr moved $tap
  }
  dict for {tap count} $moved {
    puts "trunk: $count sinks on ctap_$tap"
  }
  foreach {tap driver anchor cell} $trunk_taps {
    flow_require {!$every_tap_loaded || [dict exists $moved $tap]} "trunk: tap $tap has no sink"
  }

  # A walker's tap drives its clk pin and its bank's clock gates with no tree
  # between, so the tree builder never sees the walker pin's insertion delay.
  foreach {tap driver anchor cell} $trunk_taps {
    if {[llength [lsearch -all -inline [lmap iterm [[dict get $roots $tap] getITerms] {
        [[$iterm getInst] getMaster] isBlock}] 1]] > 0} {
      lappend ::trunk_walker_taps $tap
    }
  }
  return $nets
}

# Puts count more padding buffers on a chain, after the last one and ahead
# of the chain's loads, beside the cell at its head. A chain is a tap's own
# (key tap) or the one before a tap's ungated registers (key tap_flops).
# Returns the net that the loads now hang on.
proc trunk_pad {key count} {
  global trunk_pads
  lassign [dict get $trunk_pads $key] net_name index
  set head [[[flow_block] findNet $net_name] getFirstOutput]
  lassign [[$head getInst] getLocation] x y
  set cells {}
  foreach iterm [[[flow_block] findNet $net_name] getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend cells [[$iterm getInst] getName]
    }
  }
  unset_dont_touch [get_cells $cells]
  for {set added 0} {$added < $count} {incr added} {
    unset_dont_touch [get_nets $net_name]
    set buffer [insert_buffer -buffer_cell $::trunk_pad_cell -net $net_name \
      -location [list [flow_um $x] [flow_um $y]] -buffer_name cpad_${key}_$index -net_name [trunk_net_name cpad_${key}_$index]]
    set net_name [get_name [get_nets -of_objects [get_pins [get_name $buffer]/Y]]]
    incr index
  }
  dict set trunk_pads $key [list $net_name $index]
  return $net_name
}

# Each tap's ungated registers go onto a chain of their own, so that they can
# be padded apart from its clock gates, which stay on the tap's chain.
proc trunk_split_gates {} {
  global trunk_taps trunk_pads
  foreach {tap driver anchor cell} $trunk_taps {
    set net [[flow_block] findNet [lindex [dict get $trunk_pads $tap] 0]]
    set head [[$net getFirstOutput] getInst]
    lassign [$head getLocation] x y
    set pad [trunk_place cpad_${tap}_flops $::trunk_pad_cell [expr {[flow_um $x] + 0.6}] [expr {[flow_um $y] + 0.3}]]
    $pad setPlacementStatus PLACED
    trunk_connect $pad $net
    set flops_net [trunk_output_net $pad]
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$iterm isOutputSignal] && ([string match SDF* [$master getName]] || [string match DFF* [$master getName]])} {
        $iterm disconnect
        $iterm connect $flops_net
      }
    }
    dict set trunk_pads ${tap}_flops [list [$flops_net getName] 0]
  }
}

# Routing of the trunk nets: double width and spacing, their layers, and
# lengths matched within each level. The settings are made again in each
# stage that routes.
proc trunk_routing {} {
  global trunk_nodes trunk_layers trunk_levels trunk_match_um trunk_ndr
  if {[[ord::get_db_block] findNonDefaultRule $trunk_ndr] eq "NULL"} {
    create_ndr -name $trunk_ndr -width {M5:M7 *2} -spacing {M5:M7 *2}
  }
  set all {}
  foreach {node parent anchor cell} $trunk_nodes {
    lappend all [trunk_net_name ctrunk_$node]
    assign_ndr -ndr $trunk_ndr -net [trunk_net_name ctrunk_$node]
  }
  pnr_trunk_layers $all $trunk_layers
  foreach {level members} $trunk_levels {
    pnr_match_lengths [lmap node $members {trunk_net_name ctrunk_$node}] $trunk_match_um
  }
}

# Late clock arrival of every clk register by group, at the slow corner: the
# walkers' port flops are their tap's arrival at the clk pin plus the
# insertion delay of the view. Returns group -> {tap count mean min max}.
proc tile_group_arrivals {} {
  global clock_group_taps walker_master
  set slow_lib [lindex [flow_env MACRO_LIBS] 0]
  set fast_lib [string map {_slow.lib _fast.lib} $slow_lib]
  set arrivals [dict create]
  foreach inst [[flow_block] getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq $walker_master} {
      set pin [get_pins $name/clk]
      set late [expr {[get_property $pin arrival_max_rise] + [tile_walker_insertion $slow_lib [get_property $pin slew_max_rise]]}]
      set early [expr {[get_property $pin arrival_min_rise] + [tile_walker_insertion $fast_lib [get_property $pin slew_min_rise]]}]
    } elseif {[string match SDF* $master] || [string match DFF* $master]} {
      set clock_net [[$inst findITerm CLK] getNet]
      if {$clock_net eq "NULL" || [tile_on_hclk $clock_net]} {
        continue
      }
      set pin [get_pins $name/CLK]
      set late [get_property $pin arrival_max_rise]
      set early [get_property $pin arrival_min_rise]
    } else {
      continue
    }
    set group [trunk_group_of $name]
    dict lappend arrivals $group $late
    dict lappend arrivals ${group}:fast $early
  }
  set result [dict create]
  dict for {group times} $arrivals {
    if {[string match *:fast $group]} {
      continue
    }
    set fast [dict get $arrivals ${group}:fast]
    dict set result $group [list [dict get $clock_group_taps $group] [llength $times] \
      [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
      [expr {[tcl::mathop::+ {*}$fast] / [llength $fast]}]]
  }
  return $result
}

# Whether a clock net hangs below the hclk port, through buffers and gates
proc tile_on_hclk {net} {
  global tile_hclk_nets
  if {![info exists tile_hclk_nets]} {
    set tile_hclk_nets [dict create]
    set nets [list [[[flow_block] findBTerm hclk] getNet]]
    while {[llength $nets] > 0} {
      set next {}
      foreach found $nets {
        dict set tile_hclk_nets [$found getName] 1
        foreach iterm [$found getITerms] {
          set inst [$iterm getInst]
          if {[$iterm isOutputSignal] || ![regexp {^(BUF|INV|ICG|HB)} [[$inst getMaster] getName]]} {
            continue
          }
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
      set nets $next
    }
  }
  return [dict exists $tile_hclk_nets [$net getName]]
}

# Mean arrival of the walkers' port flops, the aim of every group
proc tile_group_target {groups} {
  set means {}
  dict for {group figures} $groups {
    if {[string match walker_* $group]} {
      lappend means [lindex $figures 2]
    }
  }
  flow_require {[llength $means] > 0} "clock: no walker port flops found"
  return [expr {[tcl::mathop::+ {*}$means] / [llength $means]}]
}

# Each group's mean late arrival at the slow corner and early arrival at the
# fast one, against the mean of the walkers' port flops at each
proc tile_report_groups {file_name} {
  set groups [tile_group_arrivals]
  set target [tile_group_target $groups]
  set fast_means {}
  dict for {group figures} $groups {
    if {[string match walker_* $group]} {
      lappend fast_means [lindex $figures 5]
    }
  }
  set fast_target [expr {[tcl::mathop::+ {*}$fast_means] / [llength $fast_means]}]
  set out [open $file_name w]
  puts $out [format "%-12s %5s %7s %8s %8s %8s %8s %8s %8s" group tap count mean_ps min_ps max_ps gap_ps fast_ps fast_gap]
  set worst 0.0
  set worst_fast 0.0
  dict for {group figures} $groups {
    lassign $figures tap count mean low high fast
    puts $out [format "%-12s %5s %7d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" $group $tap $count $mean $low $high \
      [expr {$mean - $target}] $fast [expr {$fast - $fast_target}]]
    set worst [expr {max($worst, abs($mean - $target))}]
    set worst_fast [expr {max($worst_fast, abs($fast - $fast_target))}]
  }
  puts $out [format "walker port flops at %.1f ps (slow, late) and %.1f ps (fast, early) on average" $target $fast_target]
  puts $out [format "largest gap of a group mean: %.1f ps slow, %.1f ps fast" $worst $worst_fast]
  close $out
  puts [format "clock: group means within %.1f ps (slow) and %.1f ps (fast) of the walkers' port flops, see %s" \
    $worst $worst_fast $file_name]
  return $worst
}

# Clock units below the taps: the root of each tap's local tree, with the
# registers that no gate lies between, and each clock gate, with its own.
# Returns unit -> {tap kind pin registers}, where pin is what padding goes
# before (the root net's name, or the gate's clock pin).
proc tile_clock_units {} {
  global trunk_taps trunk_pads
  set units [dict create]
  foreach {tap driver anchor cell} $trunk_taps {
    set root [lindex [dict get $trunk_pads $tap] 0]
    set pending [list [list [[flow_block] findNet $root] root_$tap $tap root]]
    while {[llength $pending] > 0} {
      set next {}
      foreach entry $pending {
        lassign $entry net unit pin kind
        if {![dict exists $units $unit]} {
          dict set units $unit [list $tap $kind $pin {}]
        }
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          set master [[$inst getMaster] getName]
          if {[string match SDF* $master] || [string match DFF* $master]} {
            set figures [dict get $units $unit]
            dict set units $unit [lreplace $figures 3 3 [concat [lindex $figures 3] [list [$inst getName]]]]
          } elseif {[string match ICG* $master]} {
            lappend next [list [[$inst findITerm GCLK] getNet] gate_[$inst getName] [$inst getName]/CLK gate]
          } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set below [list $unit $pin $kind]
            if {[$inst getName] eq "cpad_${tap}_flops"} {
              set below [list flops_$tap ${tap}_flops flops]
            }
            foreach output [$inst getITerms] {
              if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend next [list [$output getNet] {*}$below]
              }
            }
          }
        }
      }
      set pending $next
    }
  }
  return $units
}

proc tile_mean_arrival {names {edge late}} {
  set arrival [expr {$edge eq "early" ? "arrival_min_rise" : "arrival_max_rise"}]
  set times [lmap name $names {get_property [get_pins $name/CLK] $arrival}]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Depth of the walkers' port flops below their taps, the aim of every unit,
# late at the slow corner or early at the fast one
proc tile_walker_depth {{edge late}} {
  set lib_file [lindex [flow_env MACRO_LIBS] 0]
  set arrival arrival_max_rise
  set slew slew_max_rise
  if {$edge eq "early"} {
    set lib_file [string map {_slow.lib _fast.lib} $lib_file]
    set arrival arrival_min_rise
    set slew slew_min_rise
  }
  set depths {}
  foreach inst [flow_insts_of $::walker_master] {
    regexp {(\d+)$} [$inst getName] -> index
    set pin [get_pins [$inst getName]/clk]
    set port [expr {[get_property $pin $arrival] + [tile_walker_insertion $lib_file [get_property $pin $slew]]}]
    lappend depths [expr {$port - [get_property [get_pins ctap_w$index/Y] $arrival]}]
  }
  return [expr {[tcl::mathop::+ {*}$depths] / [llength $depths]}]
}

# Whether a tap's stage is one of the matched level, whose wires the router
# lengthens to the longest
proc tile_tap_matched {tap} {
  set driver [lindex $::trunk_taps [expr {[lsearch -exact $::trunk_taps $tap] + 1}]]
  return [expr {$driver in [dict get $::trunk_levels tap]}]
}

# Latest arrival at a matched tap, which the others reach once routed
proc tile_matched_tap_arrival {} {
  set latest 0.0
  foreach {tap driver anchor cell} $::trunk_taps {
    if {[tile_tap_matched $tap]} {
      set latest [expr {max($latest, [get_property [get_pins ctap_$tap/Y] arrival_max_rise])}]
    }
  }
  return $latest
}

# Mean late arrival of the top's own clk registers, the walkers' port flops
# left out: the reference that the port budgets count from in the top's
# timing, sign-off's included, late at the slow corner or early at the fast one
proc tile_register_mean {{edge late}} {
  set sum 0.0
  set count 0
  dict for {group figures} [tile_group_arrivals] {
    if {[string match walker_* $group]} {
      continue
    }
    lassign $figures tap registers mean least most fast
    set sum [expr {$sum + $registers * ($edge eq "early" ? $fast : $mean)}]
    incr count $registers
  }
  flow_require {$count > 0} "clock: no registers of the top on clk"
  return [expr {$sum / $count}]
}

# Pads the clock units up to the walkers' depth below their taps. A tap
# outside the matched level aims at the latest matched tap instead of its own. Each tap's
# chain first takes what its latest unit lacks, then each unit its own rest:
# the ungated registers on their chain, every gate before its clock pin.
proc tile_pad_taps {rounds} {
  global trunk_pad_delay_ps
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    set aims [tile_pad_aims]
    set units [tile_clock_units]
    set lacks [dict create]
    dict for {unit figures} $units {
      lassign $figures tap kind pin registers
      if {[llength $registers] == 0} {
        continue
      }
      lassign [tile_unit_lack $aims $tap $kind $pin $registers] early
      if {![dict exists $lacks tap_$tap] || $early < [dict get $lacks tap_$tap]} {
        dict set lacks tap_$tap $early
      }
    }
    set padded 0
    foreach {tap driver anchor cell} $::trunk_taps {
      set shared [expr {$round == 0 && $tap ni $::trunk_walker_taps && [dict exists $lacks tap_$tap]
        ? int(floor([dict get $lacks tap_$tap] / $trunk_pad_delay_ps)) : 0}]
      if {$shared > 0} {
        trunk_pad $tap $shared
        incr padded $shared
      }
    }

    # Each unit's own pads are timed at both corners as they go in, from
    # the arrivals after the taps' shared chains.
    estimate_parasitics -placement
    dict for {unit figures} $units {
      lassign $figures tap kind pin registers
      if {$kind eq "root" || [llength $registers] == 0} {
        continue
      }
      lassign [tile_unit_lack $aims $tap $kind $pin $registers] lack lack_fast
      set needed [tile_pad_unit $kind $pin $registers $lack $lack_fast]
      if {$needed <= 0} {
        continue
      }
      puts [format "clock: unit %s of %s (%d registers) %.1f ps early at SS and %.1f at FF, %d pads" $unit $tap \
        [llength $registers] $lack $lack_fast $needed]
      incr padded $needed
    }
    puts [format "clock: round %d, %d padding buffers, walkers %.1f ps below their taps, top's registers at %.1f ps" \
      $round $padded [dict get $aims depth] [dict get $aims reference]]
    if {$padded == 0} {
      break
    }
  }
}

# What the units aim at: the walkers' depth below their taps and the top's
# mean register arrival, late at SS and early at FF
proc tile_pad_aims {} {
  return [dict create depth [tile_walker_depth] depth_fast [tile_walker_depth early] \
    matched [tile_matched_tap_arrival] reference [tile_register_mean] reference_fast [tile_register_mean early]]
}

# How early a unit's registers are against their aim, at SS and at FF
proc tile_unit_lack {aims tap kind pin registers} {
  set mean [tile_mean_arrival $registers]
  set mean_fast [tile_mean_arrival $registers early]
  set tap_arrival [get_property [get_pins ctap_$tap/Y] arrival_max_rise]
  set aim [expr {[tile_tap_matched $tap] ? $tap_arrival : [dict get $aims matched]}]
  set early [expr {$aim + [dict get $aims depth] - $mean}]
  set early_fast [expr {[get_property [get_pins ctap_$tap/Y] arrival_min_rise] + [dict get $aims depth_fast] - $mean_fast}]
  # The registers of a port stage are timed against the port budgets'
  # reference, the mean arrival of the top's registers, which the hub's
  # deep tree holds later than the walkers' depth (run E3: command input
  # setup -73 ps and the result gate's enable -39 ps at SS).
  if {[dict exists $::port_stage_taps $tap]} {
    set offset [dict get $::port_stage_taps $tap]
    set early [expr {[dict get $aims reference] + $offset - $mean}]
    set early_fast [expr {[dict get $aims reference_fast] + $offset - $mean_fast}]
  }
  # A bank's gate captures its walker's valid strobe, so the gate's clock
  # pin and its registers straddle the walkers' depth. The copies' gates
  # take their loads from the hub and stay at that depth.
  if {$kind eq "gate" && $tap in $::trunk_walker_taps && [tile_straddles [file dirname $pin]]} {
    set early [expr {$early + ($mean - [get_property [get_pins $pin] arrival_max_rise]) / 2.0}]
    set early_fast [expr {$early_fast + ($mean_fast - [get_property [get_pins $pin] arrival_min_rise]) / 2.0}]
  }
  return [list $early $early_fast]
}

# Whether a gate captures its walker's valid strobe
proc tile_straddles {gate} {
  foreach pattern $::trunk_straddle_gates {
    if {[string match $pattern $gate]} {
      return 1
    }
  }
  return 0
}

# Pads one unit one buffer at a time, timing each at both corners, until the
# next would overshoot what the unit lacks at either; returns the count.
proc tile_pad_unit {kind pin registers lack lack_fast} {
  global trunk_pad_delay_ps trunk_pad_cell
  set step $trunk_pad_delay_ps
  set step_fast [expr {$trunk_pad_delay_ps / 2.0}]
  set added 0
  set slow_now [tile_mean_arrival $registers]
  set fast_now [tile_mean_arrival $registers early]
  while {$lack > $step / 2.0 && $lack_fast > $step_fast / 2.0} {
    if {$kind eq "flops"} {
      trunk_pad $pin 1
    } else {
      set gate [file dirname $pin]
      lassign [[[flow_block] findInst $gate] getLocation] x y
      set stem [regsub -all {[^A-Za-z0-9_]} $gate _]_cpad
      insert_buffer -buffer_cell $trunk_pad_cell -load_pins [get_pins $pin] \
        -location [list [flow_um $x] [flow_um $y]] -buffer_name $stem -net_name [trunk_net_name $stem]
    }
    incr added
    estimate_parasitics -placement
    set slow_next [tile_mean_arrival $registers]
    set fast_next [tile_mean_arrival $registers early]
    set step [expr {max($slow_next - $slow_now, 1.0)}]
    set step_fast [expr {max($fast_next - $fast_now, 0.5)}]
    set lack [expr {$lack - $step}]
    set lack_fast [expr {$lack_fast - $step_fast}]
    set slow_now $slow_next
    set fast_now $fast_next
  }
  return $added
}

# A bank's gated registers sit a clock gate and its tree below the tap, which
# is deeper than the walker's own tree: each walker's clk pin gets padding
# buffers until its port flops land with its bank.
proc tile_pad_walkers {} {
  global trunk_pad_delay_ps walker_master
  estimate_parasitics -placement
  set groups [tile_group_arrivals]
  set added 0
  foreach inst [flow_insts_of $walker_master] {
    regexp {(\d+)$} [$inst getName] -> index
    set late [expr {[lindex [dict get $groups bank_w$index] 2] - [lindex [dict get $groups walker_w$index] 2]}]
    set needed [expr {max(0, int(round($late / $trunk_pad_delay_ps)))}]
    lassign [[$inst findITerm clk] getAvgXY] found x y
    for {set count 0} {$count < $needed} {incr count} {
      insert_buffer -buffer_cell $::trunk_pad_cell -load_pins [get_pins [$inst getName]/clk] \
        -location [list [flow_um $x] [flow_um [expr {$y + 540}]]] -buffer_name cpad_walker_$index -net_name [trunk_net_name cpad_walker_$index]
    }
    puts [format "clock: %d padding buffers before %s/clk, its bank %.1f ps later" $needed [$inst getName] $late]
    incr added $needed
  }
  return $added
}
