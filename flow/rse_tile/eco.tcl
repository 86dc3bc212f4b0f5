# rse_tile ECO: the last setup and hold misses, repaired on the routed database against its extracted parasitics

source [file join [file dirname [file normalize [info script]]] setup.tcl]
source [file join $tile_flow_dir .. lib corners.tcl]

tile_load_corners
tile_timing_after_tree
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
read_spef [file rootname [flow_env STAGE_IN]].spef
flow_report_corners eco_before

set block [flow_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

# Hold slack of a pin in one scene
proc eco_hold_slack {pin scene} {
  set paths [find_timing_paths -path_delay min -to $pin -scene $scene]
  if {[llength $paths] == 0} {
    return 1e9
  }
  return [expr {[[lindex $paths 0] slack] * 1e12}]
}

# The command inputs reach the west margin on a clock branch that lands 64 ps
# after the mean register at FF and 68 ps before it at SS, so the hold
# buffers that repair puts on them cost four times their fast delay in setup.
# An earlier estimate left up to 83 ps more hold slack than they need, and
# flat timing reads these inputs about 35 ps later at SS than the top does
# (the walkers' registers move the mean arrival). Buffers
# come off a path that misses the setup margin while both corners keep
# hold_keep of hold slack, counting each buffer at the largest fast delay.
proc eco_trim_hold_buffers {setup_margin hold_keep buffer_delay} {
  set trimmed {}
  set nets {}
  foreach path [find_timing_paths -path_delay max -scene slow -slack_max $setup_margin \
      -group_path_count 1000 -endpoint_path_count 1] {
    set endpoint [$path pin]
    set spare [expr {min([eco_hold_slack $endpoint fast], [eco_hold_slack $endpoint slow]) - $hold_keep}]
    set count [expr {int(floor($spare / $buffer_delay))}]
    foreach pin [[$path path] pins] {
      if {$count <= 0} {
        break
      }
      set inst [get_property $pin instance]
      if {$inst eq "" || ![string match hold* [get_name $inst]] || [get_property $pin direction] ne "output"} {
        continue
      }
      set name [get_name $inst]
      if {$name in $trimmed} {
        continue
      }
      foreach iterm [[[flow_block] findInst $name] getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
          lappend nets [[$iterm getNet] getName]
        }
      }
      lappend trimmed $name
      incr count -1
    }
  }
  if {[llength $trimmed] > 0} {
    remove_buffers {*}$trimmed
  }
  puts "eco: [llength $trimmed] hold buffers taken off paths within $setup_margin ps of setup"
  return [lsort -unique $nets]
}

# Flat timing takes each port's budget from the mean clock arrival of every
# register, the walkers' own included. For the AXI outputs at the notch,
# whose tree shares little with that register's, the required time lands
# about 55 ps later at FF than in the top's own view (axi_rready read
# +49.5 ps at the top and -5.9 ps flat). The result port's flops sit beside
# W0 and lost nothing. Buffers go before such a port's own buffer until the
# estimate covers min_slack.
proc eco_output_hold {patterns min_slack buffer_cell step} {
  set nets {}
  set added 0
  foreach port [get_ports -quiet $patterns] {
    if {[get_property $port direction] ne "output"} {
      continue
    }
    set slack [eco_hold_slack $port fast]
    if {$slack >= $min_slack} {
      continue
    }
    set bterm [[flow_block] findBTerm [get_name $port]]
    set driver ""
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      continue
    }
    set input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        set input $iterm
      }
    }
    flow_require {$input ne ""} "eco: the driver of [get_name $port] has no input"
    set count [expr {int(ceil(($min_slack - $slack) / $step))}]
    for {set index 0} {$index < $count} {incr index} {
      lassign [$input getAvgXY] found x y
      set stem [regsub -all {[^A-Za-z0-9_]} [get_name $port] _]_hold$index
      insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins [$driver getName]/[[$input getMTerm] getName]] \
        -location [list [flow_um $x] [flow_um $y]] -buffer_name $stem -net_name ${stem}_net
      lappend nets $stem [[$input getNet] getName]
      incr added
    }
    puts [format "eco: %s had %.1f ps of hold at FF, %d buffers before it" [get_name $port] $slack $count]
  }
  puts "eco: $added hold buffers before output ports"
  return $nets
}

# repair with the fill taken out
remove_fillers
global_route -start_incremental
set trimmed_nets [eco_trim_hold_buffers $eco_trim_setup_margin $eco_trim_hold_keep $hold_buffer_delay_max]
lappend trimmed_nets {*}[eco_output_hold $eco_output_hold_ports $eco_output_hold_min $eco_output_hold_buffer \
  $eco_output_hold_step]
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $eco_buffer_percent

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
puts "eco: [llength $changed] new or resized cells"

# Only new and resized cells move.
foreach inst [$block getInsts] {
  if {$inst ni $changed && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement -max_displacement $max_displacement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq "PLACED"} {
    $inst setPlacementStatus PLACED
  }
}

# Every net on a new or resized cell is routed again.
set nets [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
foreach name $trimmed_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set nets $name $net
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $nets] nets routed again"
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -output_drc $report_dir/eco_drc.rpt
set markers [pnr_route_markers]
flow_require {$markers == 0} "eco: $markers router violations left, see $report_dir/eco_drc.rpt"

filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $report_dir/eco_legality.rpt
set faults [pnr_wiring_faults]
flow_require {$faults == 0} "eco: $faults wiring faults"

flow_save_stage eco
