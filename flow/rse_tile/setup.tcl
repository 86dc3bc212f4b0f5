# rse_tile set-up shared by the stages

set tile_flow_dir [file dirname [file normalize [info script]]]
foreach file {flow.tcl scan.tcl reports.tcl} {
  source [file join $tile_flow_dir .. lib $file]
}
source [flow_env PNR_HOOKS]
source [flow_env PNR_TRUNK_HOOKS]
source [file join $tile_flow_dir settings.tcl]

set_thread_count [flow_env THREADS]
set report_dir [flow_env REPORT_DIR]
file mkdir $report_dir

# Both sign-off modes hold scan_en constant, and the flow leaves it free only
# so that the shift paths through the flops' scan inputs are timed. Its own
# paths have no meaning there: hold at the scan enable pins alone took 10,700
# delay buffers, and the walker's arcs from scan_en to its scan outputs posed
# as core-clock paths across the tile. They go after every read of the SDC.
proc tile_flow_exceptions {} {
  set_false_path -from [get_ports $::scan_enable]
}

# Feed points of a rail's bumps: bump_points along each M9 strap of the rail
# under each pad. A pad lands on 16 um of strap, and one point at its middle
# would overstate the drop.
proc tile_bump_points {net_name} {
  global bump_first_x bump_first_y bump_pitch bump_pad bump_points bump_vss_offset mesh_layers
  set block [flow_block]
  set first_x $bump_first_x
  set first_y $bump_first_y
  if {$net_name eq "VSS"} {
    set first_x [expr {$first_x + [lindex $bump_vss_offset 0]}]
    set first_y [expr {$first_y + [lindex $bump_vss_offset 1]}]
  }

  set points {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne [lindex $mesh_layers 1]} {
        continue
      }
      set x [flow_um [expr {([$box xMin] + [$box xMax]) / 2}]]
      set column [expr {$first_x + round(($x - $first_x) / $bump_pitch) * $bump_pitch}]
      if {abs($x - $column) > $bump_pad / 2.0} {
        continue
      }
      set low [flow_um [$box yMin]]
      set high [flow_um [$box yMax]]
      for {set y $first_y} {$y <= $high} {set y [expr {$y + $bump_pitch}]} {
        if {$y < $low} {
          continue
        }
        for {set index 0} {$index < $bump_points} {incr index} {
          set along [expr {$y - $bump_pad / 2.0 + ($index + 0.5) * $bump_pad / $bump_points}]
          if {$along >= $low && $along <= $high} {
            lappend points [list $x $along]
          }
        }
      }
    }
  }
  return $points
}

proc tile_write_sources {net_name volts file_name} {
  set points [tile_bump_points $net_name]
  flow_require {[llength $points] > 0} "no bump of $net_name lies on its straps"
  set size [expr {$::bump_pad / $::bump_points}]
  set out [open $file_name w]
  foreach point $points {
    puts $out [format "%.3f,%.3f,%.3f,%s" {*}$point $size $volts]
  }
  close $out
  return [llength $points]
}

# Slow and fast corners in one session. Each scene takes the walker's view of
# its own corner, which sits beside the slow one that the stage reads.
proc tile_load_corners {{constrained 1}} {
  foreach lef [flow_env LEF_FILES] {
    read_lef $lef
  }
  pnr_quiet_corner_libraries
  set slow_walker [flow_env MACRO_LIBS]
  set fast_walker [string map {_slow.lib _fast.lib} $slow_walker]
  foreach lib $fast_walker {
    flow_require {[file exists $lib]} "no fast walker view $lib"
  }
  foreach lib [concat [flow_env CELL_LIBS] [flow_env FAST_CELL_LIBS] $slow_walker $fast_walker] {
    read_liberty $lib
  }
  define_scene slow -liberty [concat [flow_env CELL_LIBS] $slow_walker]
  define_scene fast -liberty [concat [flow_env FAST_CELL_LIBS] $fast_walker]
  read_db [flow_env STAGE_IN]
  flow_dont_use
  if {$constrained} {
    flow_timing
  }
}

# Constraints once the tree stands, with the flow's own exception again
proc tile_timing_after_tree {} {
  flow_timing_after_tree
  tile_flow_exceptions
}

# Marks the hold buffers in the buffer cone of the given input ports, or
# releases them (keep 0). The route stage's setup repair resized the command
# inputs' hold buffers to its fastest small cell (run E13: BUFx4 at 16 ps to
# BUFx2 SLVT at 8.5 ps at FF, 64 ps of hold lost on an input).
proc tile_keep_input_hold_buffers {patterns keep} {
  set count 0
  foreach port [get_ports $patterns] {
    set nets [list [[[flow_block] findBTerm [get_name $port]] getNet]]
    while {[llength $nets] > 0} {
      set nets [lassign $nets net]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
          continue
        }
        if {[string match hold* [$inst getName]]} {
          $inst setDoNotTouch $keep
          incr count
        }
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return $count
}

# Clock insertion delay inside the walker, from its view's max_clock_tree_path
# table of the clk pin at the given input slew (rising edge)
proc tile_walker_insertion {lib_file slew} {
  set text [read [set file [open $lib_file]]]
  close $file
  set at [string first "max_clock_tree_path" $text]
  flow_require {$at >= 0} "no max_clock_tree_path in $lib_file"
  regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"} $text -> template values
  set start [string first "lu_table_template($template)" $text]
  regexp -start $start {index_1\("([^"]*)"} $text -> index
  set slews [split $index ,]
  set delays [split $values ,]
  for {set i 1} {$i < [llength $slews] - 1 && $slew > [lindex $slews $i]} {incr i} {}
  set low [lindex $slews [expr {$i - 1}]]
  set high [lindex $slews $i]
  set share [expr {($slew - $low) / ($high - $low)}]
  return [expr {[lindex $delays [expr {$i - 1}]] + $share * ([lindex $delays $i] - [lindex $delays [expr {$i - 1}]])}]
}

# Clock arrival at each walker's port flops (its clk pin plus its own tree)
# and at the channel flops that face them, at the slow corner: walker
# arrival, lowest, mean and highest channel arrival, channel flops
proc tile_port_arrivals {} {
  set lib_file [lindex [flow_env MACRO_LIBS] 0]
  set result [dict create]
  foreach inst [flow_insts_of $::walker_master] {
    set name [$inst getName]
    set pin [get_pins $name/clk]
    set slew [get_property $pin slew_max_rise]
    set walker_arrival [expr {[get_property $pin arrival_max_rise] + [tile_walker_insertion $lib_file $slew]}]
    regexp {(\d+)$} $name -> index
    set side [expr {$index in $::side_a_walkers ? "a" : "b"}]
    set arrivals {}
    foreach flop [get_cells -quiet [list u_port_w${index}.* u_line_copy_${side}.* u_command_copy_${side}.*]] {
      if {![string match SDF* [get_property [get_property $flop liberty_cell] name]]} {
        continue
      }
      lappend arrivals [get_property [get_pins [get_full_name $flop]/CLK] arrival_max_rise]
    }
    flow_require {[llength $arrivals] > 0} "no port flops of $name"
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    dict set result $name [list $walker_arrival [tcl::mathfunc::min {*}$arrivals] $mean \
      [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]
  }
  return $result
}

proc tile_report_port_skew {file_name} {
  set out [open $file_name w]
  puts $out [format "%-12s %10s %10s %10s %10s %8s" walker port_flops channel_min channel_mean channel_max flops]
  set worst 0.0
  dict for {name figures} [tile_port_arrivals] {
    lassign $figures walker_arrival low mean high count
    puts $out [format "%-12s %10.1f %10.1f %10.1f %10.1f %8d" $name $walker_arrival $low $mean $high $count]
    foreach edge [list $low $high] {
      set worst [expr {max($worst, abs($edge - $walker_arrival))}]
    }
  }
  puts $out [format "largest gap between a channel flop and its walker's port flops: %.1f ps" $worst]
  close $out
  puts [format "clock: channel flops within %.1f ps of their walker's port flops" $worst]
  return $worst
}

# Sinks, depth and largest fanout of the buffer and inverter tree behind an
# input port;
# a port net that drives more than max_fanout pins stops the stage.
proc tile_check_fanout_tree {port_name max_fanout} {
  set nets [list [[[flow_block] findBTerm $port_name] getNet]]
  set sinks 0
  set depth 0
  set largest 0
  while {[llength $nets] > 0} {
    incr depth
    set next {}
    foreach net $nets {
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        incr loads
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|HB)} $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        } else {
          incr sinks
        }
      }
      set largest [expr {max($largest, $loads)}]
    }
    set nets $next
  }
  puts "clock: $port_name reaches $sinks pins through $depth levels, at most $largest loads a net"
  flow_require {$largest <= $max_fanout} "$port_name has a net of $largest loads"
  return $sinks
}

# As flow_check_constraints, with two kinds of unconstrained endpoints left
# out: the scan enable pins, which only the flow's exception leaves open, and
# input ports that drive nothing. Once the port delays count from a reference
# pin, the timer lists the unused bits of ahb_haddr and ahb_hwdata.
proc tile_check_constraints {report} {
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $report
  set faults 0
  set section ""
  foreach line [split [read [set file [open $report]]] \n] {
    if {[regexp {^Warning: } $line]} {
      set section $line
      if {![string match "*unconstrained endpoints*" $line]} {
        incr faults
      }
      continue
    }
    set name [string trim $line]
    if {$name eq "" || ![string match "*unconstrained endpoints*" $section]
        || [string match */SE $name] || [string match */$::scan_enable $name]} {
      continue
    }
    set bterm [[flow_block] findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT"
        || ([$bterm getNet] ne "NULL" && [llength [[$bterm getNet] getITerms]] > 0)} {
      incr faults
    }
  }
  close $file
  flow_require {$faults == 0} "constraint gaps, see $report"
}

# Fails on more than max_gcells overfull gcells in a congestion report, or on
# any that is over by more than one track. The stage removes the report before
# each global route.
proc tile_check_overflow {report max_gcells max_tracks} {
  # The router writes the report only when some gcell is over.
  set text ""
  if {[file exists $report]} {
    set text [read [set file [open $report]]]
    close $file
  }
  set gcells 0
  set worst 0
  foreach {all capacity usage} [regexp -all -inline {capacity:(\d+) usage:(\d+)} $text] {
    incr gcells
    set worst [expr {max($worst, $usage - $capacity)}]
  }
  puts "route: $gcells overfull gcells, at most $worst tracks over"
  flow_require {$gcells <= $max_gcells && $worst <= $max_tracks} "global route overflows, see $report"
}

# Supply of the slow corner, from its first cell library
proc tile_supply_volts {} {
  set lib [lindex [flow_env CELL_LIBS] 0]
  set file [open "| gzip -cdf $lib"]
  set text [read $file 200000]
  catch {close $file}
  flow_require {[regexp {nom_voltage\s*:\s*([\d.]+)} $text -> volts]} "no nom_voltage in $lib"
  return $volts
}

# Each walker's own power from its sign-off report, else the estimate in the
# settings
proc tile_walker_power_mw {} {
  set report $::walker_signoff_report
  if {[file exists $report]} {
    set text [read [set file [open $report]]]
    close $file
    if {[regexp {"power_mw":\s*([0-9.eE+-]+)} $text -> power]} {
      return $power
    }
  }
  puts "finish: no walker power in $report, $::walker_power_mw mW taken"
  return $::walker_power_mw
}

# The bumps' feed points as sign-off's power sources, for the configuration
proc tile_write_power_sources {file_name} {
  set out [open $file_name w]
  foreach net_name {VDD VSS} {
    set points [lmap point [tile_bump_points $net_name] {
      format {["%s", %.3f, %.3f]} [lindex $::mesh_layers 1] {*}$point
    }]
    puts $out "sources.$net_name = \[[join $points {, }]\]"
  }
  close $out
}

# Static drop at the bumps, each walker a load of its own power. The platform
# gives M8 and M9 no resistance, so they take the extraction rules' values,
# which the saved stage must not keep.
proc tile_drop_analysis {stage result_dir {corner {}}} {
  set scene [expr {$corner eq "" ? {} : [list -corner $corner]}]
  set report_dir $::report_dir
  set_layer_rc -layer M8 -resistance $::m8_resistance
  set_layer_rc -layer M9 -resistance $::m9_resistance
  set_power_activity -input -activity $::input_activity
  set walker_mw [tile_walker_power_mw]
  foreach inst [flow_insts_of $::walker_master] {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$walker_mw * 1e-3}] {*}$scene
  }
  set drops {}
  foreach {net_name volts} [list VDD [tile_supply_volts] VSS 0.0] {
    set sources $result_dir/bumps_$net_name.vsrc
    tile_write_sources $net_name $volts $sources
    with_output_to_variable text {
      analyze_power_grid -net $net_name {*}$scene -vsrc $sources \
        -voltage_file $report_dir/${stage}_ir_$net_name.csv
    }
    set file [open $report_dir/${stage}_ir_$net_name.txt w]
    puts $file $text
    close $file
    flow_require {[regexp {Percentage drop\s*:\s*([\d.]+)} $text -> pct]} "no drop reported for $net_name"
    dict set drops ir_drop_${net_name}_pct $pct
    puts [format "%s: %s drops %.2f%% with walkers at %.1f mW each" $stage $net_name $pct $walker_mw]
  }
  flow_write_summary $report_dir/${stage}_ir.txt $drops
}
