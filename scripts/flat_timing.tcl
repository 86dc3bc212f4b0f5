# Flat timing of the tile with every walker's netlist, one mode and one corner a session

proc env_list {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "FLAT TIMING FAIL: $name is not set"
    exit 1
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file exists $path]} {
    puts "FLAT TIMING FAIL: there is no file $path"
    exit 1
  }
  return $path
}

set top [env_list FLAT_TOP]
set block [env_list FLAT_BLOCK]
set mode [env_list FLAT_MODE]
set corner [env_list FLAT_CORNER]
set report_dir [env_list FLAT_REPORT_DIR]
set max_skew_ps [env_list FLAT_MAX_SKEW_PS]
set parasitics [expr {![info exists ::env(FLAT_NO_PARASITICS)] || $::env(FLAT_NO_PARASITICS) ne "1"}]
file mkdir $report_dir
set stem $report_dir/${mode}_$corner

# libraries
foreach lib [concat [env_list FLAT_CELL_LIBS] [env_list FLAT_MACRO_LIBS]] {
  read_liberty [need_file $lib]
}

# netlists, the block's first so the top links to it
read_verilog [need_file [env_list FLAT_BLOCK_NETLIST]]
read_verilog [need_file [env_list FLAT_TOP_NETLIST]]
link_design $top

set instances [get_cells -filter "ref_name == $block" *]
if {[llength $instances] == 0} {
  puts "FLAT TIMING FAIL: $top holds no instance of $block"
  exit 1
}
puts "flat timing of $top in $mode mode at $corner: [llength $instances] instances of $block"

# parasitics, the block's once for each instance
if {$parasitics} {
  set block_spef [need_file [env_list FLAT_BLOCK_SPEF]]
  foreach instance $instances {
    read_spef -path [get_full_name $instance] $block_spef
  }
  read_spef [need_file [env_list FLAT_TOP_SPEF]]
}

# constraints of the top, with the built tree
set ::clock_tree_built 1
read_sdc [need_file [env_list FLAT_SDC]]
set_propagated_clock [all_clocks]

# setup and hold
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $stem.setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > $stem.hold.rpt
set setup_wns [sta::worst_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_tns [sta::total_negative_slack_cmd min]

# Clock arrival at both ends of each walker port, from the worst path to each
# endpoint through a walker pin. The port names come from the walker's
# budgets, which the top's constraints read.
set walker_ports {}
foreach list_name [concat walker_input_ports walker_output_ports [info globals walker_*_ports]] {
  foreach port [set ::$list_name] {
    if {$port ni $walker_ports && $port ne "rst_n"} {
      lappend walker_ports $port
    }
  }
}
set walker_pins {}
foreach instance $instances {
  set name [get_full_name $instance]
  foreach port $walker_ports {
    lappend walker_pins {*}[get_pins $name/$port*]
  }
}
set skew_file [open $stem.skew.tsv w]
puts $skew_file "pin\tendpoint\tlaunch_ps\tcapture_ps\tskew_ps\tsetup_check_skew_ps"
# Skew is the difference between the late clock arrivals at the two
# registers. The setup check's own figure, early capture against late launch
# with its pessimism removal, goes beside it: on-chip variation alone puts it
# some 50 ps below the skew in either direction, and setup and hold above
# already judge it.

# clock pin of the register that holds a data pin
proc clock_pin_of {data_pin} {
  set cell [get_cells -of_objects $data_pin]
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] in {CLK clk}} {
      return $pin
    }
  }
  puts "FLAT TIMING FAIL: no clock pin on [get_full_name $cell]"
  exit 1
}

# Each walker pin is known by the leaf pins on its net inside the walker.
# The worst path to every endpoint through a walker's pins then names the
# pin that it crosses, and gives both clock arrivals.
set paired [dict create]
foreach instance $instances {
  set name [get_full_name $instance]
  set inside [dict create]
  set through_pins {}
  foreach pin $walker_pins {
    set pin_name [get_full_name $pin]
    if {![string match $name/* $pin_name]} {
      continue
    }
    foreach leaf [get_pins -quiet -of_objects [[$pin term] net]] {
      dict set inside [get_full_name $leaf] $pin_name
      lappend through_pins $leaf
    }
  }
  set ends [find_timing_paths -through $through_pins -path_delay max -group_path_count 1000000 \
    -endpoint_path_count 16 -unique_paths_to_endpoint]
  foreach end $ends {
    set pins [[$end path] pins]
    set through ""
    foreach pin $pins {
      set pin_name [get_full_name $pin]
      if {[dict exists $inside $pin_name]} {
        set through [dict get $inside $pin_name]
        break
      }
    }
    if {$through eq "" || [dict exists $paired $through]} {
      continue
    }
    # the launch register's clock pin, the first met from the endpoint back
    set launch_pin ""
    foreach pin [lrange $pins 1 end] {
      if {[get_property $pin lib_pin_name] in {CLK clk}} {
        set launch_pin $pin
        break
      }
    }
    if {$launch_pin eq ""} {
      continue
    }
    dict set paired $through [list $launch_pin [$end pin] [expr {-[$end clk_skew] * 1e12}]]
  }
}

# Port groups of the hand-off's reports, which take no part in the verdict.
set port_groups {rs_ rq_ cmd_ res_ sts_ rst_n scan_}
set walker_clock_ports {clk}

proc port_group_of {port_name} {
  foreach group $::port_groups {
    if {[string match $group* $port_name]} {
      return $group
    }
  }
  return ""
}

# Arrivals are read once every path is recorded, since reading them can
# retime the design and free the paths.
set worst_group_skew [dict create]
set worst_skew 0.0
set worst_pin ""
set skewed 0
dict for {through figures} $paired {
  lassign $figures start_pin end_pin check_skew
  set launch [get_property $start_pin arrival_max_rise]
  set capture [get_property [clock_pin_of $end_pin] arrival_max_rise]
  set skew [expr {$capture - $launch}]
  puts $skew_file [format "%s\t%s\t%.1f\t%.1f\t%.1f\t%.1f" $through [get_full_name $end_pin] \
    $launch $capture $skew $check_skew]
  if {abs($skew) > abs($worst_skew)} {
    set worst_skew $skew
    set worst_pin $through
  }
  set key [list [file dirname $through] [port_group_of [file tail $through]]]
  if {![dict exists $worst_group_skew $key] || abs($skew) > abs([lindex [dict get $worst_group_skew $key] 0])} {
    dict set worst_group_skew $key [list $skew $through]
  }
  if {abs($skew) > $max_skew_ps} {
    incr skewed
  }
}
close $skew_file
set unpaired [lmap pin $walker_pins {
  set pin_name [get_full_name $pin]
  if {[dict exists $paired $pin_name]} continue
  set pin_name
}]

# Worst setup and hold path through each walker port group of each
# instance, with the group's worst skew from the table above. A path is
# named by the walker pin where it crosses the instance's edge, the crossing
# nearest its endpoint where it has two.
proc crossing_port {pins instance inside} {
  set previous ""
  foreach pin $pins {
    set pin_name [get_full_name $pin]
    set in_instance [string match $instance/* $pin_name]
    if {$previous ne "" && $in_instance != [string match $instance/* $previous]} {
      foreach candidate [list $pin_name $previous] {
        if {[dict exists $inside $candidate]} {
          return [dict get $inside $candidate]
        }
      }
    }
    set previous $pin_name
  }
  return ""
}

# Path pins run from the endpoint back to the clock source. The start is the
# launch register, or the input port where no register launches the path.
proc path_start {pins} {
  foreach pin [lrange $pins 1 end] {
    if {[get_property $pin lib_pin_name] in {CLK clk}} {
      return [get_full_name [get_cells -of_objects $pin]]
    }
  }
  return [get_full_name [lindex $pins end]]
}

set port_paths [open $stem.ports.tsv w]
puts $port_paths [join {instance group pins setup_slack_ps setup_through setup_start setup_end \
  hold_slack_ps hold_through hold_start hold_end worst_skew_ps worst_skew_pin} "\t"]
set port_report $stem.ports.rpt
close [open $port_report w]
set ungrouped {}
foreach instance $instances {
  set name [get_full_name $instance]
  set inside [dict create]
  foreach pin [get_pins $name/*] {
    set port_name [get_full_name $pin]
    if {[file tail $port_name] in $walker_clock_ports || [get_property $pin direction] ni {input output}} {
      continue
    }
    if {[port_group_of [file tail $port_name]] eq ""} {
      lappend ungrouped $port_name
      continue
    }
    set term [$pin term]
    if {$term eq "NULL" || [$term net] eq "NULL"} {
      continue
    }
    foreach leaf [get_pins -quiet -of_objects [$term net]] {
      dict set inside [get_full_name $leaf] $port_name
    }
  }
  foreach group $port_groups {
    set pins [get_pins -quiet $name/$group*]
    set row [list $name $group [llength $pins]]
    foreach check {max min} label {setup hold} {
      if {[llength $pins] == 0} {
        lappend row "" "" "" ""
        continue
      }
      set ends [find_timing_paths -through $pins -path_delay $check -group_path_count 1 \
        -endpoint_path_count 1 -sort_by_slack]
      if {[llength $ends] == 0} {
        lappend row "no path" "" "" ""
        continue
      }
      set end [lindex $ends 0]
      set path_pins [[$end path] pins]
      lappend row [format "%.1f" [expr {[$end slack] * 1e12}]] [crossing_port $path_pins $name $inside] \
        [path_start $path_pins] [get_full_name [$end pin]]
      set report [open $port_report a]
      puts $report "\n==== $name $group $label"
      close $report
      report_checks -through $pins -path_delay $check -group_path_count 1 -endpoint_path_count 1 \
        -fields {slew cap fanout} -digits 1 >> $port_report
    }
    if {[dict exists $worst_group_skew [list $name $group]]} {
      lassign [dict get $worst_group_skew [list $name $group]] skew through
      lappend row [format "%.1f" $skew] $through
    } else {
      lappend row "" ""
    }
    puts $port_paths [join $row "\t"]
  }
}
close $port_paths
if {[llength $ungrouped] > 0} {
  puts "note: [llength $ungrouped] walker pins in no port group, such as [lrange $ungrouped 0 4]"
}

# verdict
set faults {}
if {$setup_wns < 0} {
  lappend faults [format "setup WNS %.1f ps, TNS %.1f ps" [expr {$setup_wns * 1e12}] [expr {$setup_tns * 1e12}]]
}
if {$hold_wns < 0} {
  lappend faults [format "hold WNS %.1f ps, TNS %.1f ps" [expr {$hold_wns * 1e12}] [expr {$hold_tns * 1e12}]]
}
if {$skewed > 0} {
  lappend faults [format "%d walker pins with port-register skew over %s ps, worst %.1f ps at %s" \
    $skewed $max_skew_ps $worst_skew $worst_pin]
}
# Shift mode holds scan_en at 1, so the port registers take their scan
# inputs and most walker pins are on no timed path there.
if {[llength $unpaired] > 0 && $mode in [env_list FLAT_PAIRED_MODES]} {
  lappend faults "[llength $unpaired] walker pins on no timed path: [lrange $unpaired 0 4]"
} elseif {[llength $unpaired] > 0} {
  puts "note: $mode mode leaves [llength $unpaired] walker pins on no timed path"
}
if {!$parasitics} {
  lappend faults "parasitics were left out, so this run is a trial only"
}

puts [format "setup WNS %.1f ps, hold WNS %.1f ps, worst port-register skew %.1f ps at %s" \
  [expr {$setup_wns * 1e12}] [expr {$hold_wns * 1e12}] $worst_skew $worst_pin]
foreach fault $faults {
  puts "FLAT TIMING FAIL ($mode, $corner): $fault"
}
if {[llength $faults] > 0} {
  exit 1
}
puts "FLAT TIMING PASS ($mode, $corner)"
exit 0
