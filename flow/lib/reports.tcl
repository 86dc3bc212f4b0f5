# Figures of a stage: timing, area, cell mix and congestion

proc flow_vt_of {master_name} {
  if {[regexp {_ASAP7_75t_(SL|L|R|SRAM)$} $master_name -> tag]} {
    return [dict get {SL SLVT L LVT R RVT SRAM SRAM} $tag]
  }
  return other
}

# Areas in square microns and counts, as sign-off counts them: utilization
# is cells, taps and macros over the core.
proc flow_area_figures {} {
  set block [flow_block]
  set figures [dict create cells 0 cell_area 0.0 flops 0 taps 0 tap_area 0.0 \
    macros 0 macro_area 0.0 fill_area 0.0]
  foreach vt {LVT RVT SLVT SRAM other} {
    dict set figures count_$vt 0
    dict set figures area_$vt 0.0
  }

  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[flow_um [$master getWidth]] * [flow_um [$master getHeight]]}]
    set type [$master getType]
    set name [$master getName]
    if {[$master isBlock]} {
      dict incr figures macros
      dict set figures macro_area [expr {[dict get $figures macro_area] + $area}]
    } elseif {$type eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
      dict incr figures taps
      dict set figures tap_area [expr {[dict get $figures tap_area] + $area}]
    } elseif {[string match FILL* $name] || [string match DECAP* $name]} {
      dict set figures fill_area [expr {[dict get $figures fill_area] + $area}]
    } else {
      dict incr figures cells
      dict set figures cell_area [expr {[dict get $figures cell_area] + $area}]
      if {[string match SDF* $name] || [string match DFF* $name]} {
        dict incr figures flops
      }
      set vt [flow_vt_of $name]
      dict incr figures count_$vt
      dict set figures area_$vt [expr {[dict get $figures area_$vt] + $area}]
    }
  }

  set core [$block getCoreArea]
  set core_area [expr {[flow_um [$core dx]] * [flow_um [$core dy]]}]
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [flow_um [$box dx]] * [flow_um [$box dy]]}]
  }
  set die [$block getDieArea]
  dict set figures die_width [flow_um [$die dx]]
  dict set figures die_height [flow_um [$die dy]]
  dict set figures core_area $core_area
  dict set figures row_area $row_area
  dict set figures utilization [expr {([dict get $figures cell_area] + [dict get $figures tap_area] \
    + [dict get $figures macro_area]) / $core_area}]
  if {$row_area > 0} {
    dict set figures density [expr {([dict get $figures cell_area] + [dict get $figures tap_area]) / $row_area}]
  } else {
    dict set figures density 0.0
  }
  return $figures
}

# One line a figure, name and value, for the stage's summary file
proc flow_write_summary {file_name figures} {
  set out [open $file_name w]
  foreach {name value} $figures {
    if {[string is double -strict $value] && ![string is integer -strict $value]} {
      set value [format %.4f $value]
    }
    puts $out "$name $value"
  }
  close $out
}

proc flow_timing_figures {} {
  set wns [expr {[sta::worst_slack_cmd max] * 1e9}]
  set tns [expr {[sta::total_negative_slack_cmd max] * 1e9}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
  return [dict create setup_wns_ns $wns setup_tns_ns $tns hold_wns_ns $hold]
}

proc flow_vt_shares {figures} {
  set total [dict get $figures cells]
  set shares {}
  foreach vt {LVT RVT SLVT} {
    set share [expr {$total > 0 ? double([dict get $figures count_$vt]) / $total : 0.0}]
    dict set shares share_$vt $share
  }
  return $shares
}

# Timing, area and cell mix of the loaded stage into the report folder
proc flow_report_stage {stage} {
  set dir [flow_env REPORT_DIR]
  estimate_parasitics -placement

  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 3 > $dir/${stage}_setup.txt
  report_checks -path_delay min -group_path_count 5 -digits 3 > $dir/${stage}_hold.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/${stage}_electrical.txt

  set figures [flow_area_figures]
  set figures [dict merge $figures [flow_vt_shares $figures] [flow_timing_figures]]
  flow_write_summary $dir/${stage}_summary.txt $figures
  foreach {name value} $figures {
    puts [format "%-16s %s" $name $value]
  }
  return $figures
}

# Congestion from a global route of the loaded stage; the database is not saved after it.
proc flow_report_congestion {stage} {
  set dir [flow_env REPORT_DIR]
  global_route -allow_congestion -congestion_report_file $dir/${stage}_congestion.rpt -verbose
}
