# Timing at every walker pin of the tile, with the walker as its Liberty view or flat, one corner a session

proc env_value {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "PORT TIMING FAIL: $name is not set"
    exit 1
  }
  return $::env($name)
}

# Comparison of two such tables by port group: the worst of each figure
# with the view and flat, and the mean and range of the differences pin by
# pin (view less flat). Run in tclsh.
if {[info exists ::env(PORT_COMPARE)]} {
  lassign $::env(PORT_COMPARE) view_file flat_file
  foreach kind {view flat} file [list $view_file $flat_file] {
    set in [open $file]
    gets $in header
    while {[gets $in line] >= 0} {
      lassign [split $line \t] pin direction setup hold load_arrival
      dict set table $pin $kind [list $setup $hold $load_arrival]
      dict set directions $pin $direction
    }
    close $in
  }
  set groups [dict create]
  dict for {pin sides} $table {
    if {![dict exists $sides view] || ![dict exists $sides flat]} {
      puts "PORT TIMING FAIL: $pin is in one table only"
      exit 1
    }
    regsub {^[^/]*/} $pin {} port
    regsub {\[\d+\]$} $port {} group
    dict lappend groups $group [list [dict get $directions $pin] {*}[dict get $sides view] {*}[dict get $sides flat]]
  }
  set out [open [env_value PORT_OUT] w]
  puts $out [join {group direction pins figure view_worst_ps flat_worst_ps difference_ps mean_difference_ps \
    low_difference_ps high_difference_ps} \t]
  dict for {group rows} $groups {
    foreach {figure index reduce} {setup 1 min hold 2 min load_arrival 3 max} {
      set views {}
      set flats {}
      set differences {}
      foreach row $rows {
        set view [lindex $row $index]
        set flat [lindex $row [expr {$index + 3}]]
        if {$view ne "NA"} {
          lappend views $view
        }
        if {$flat ne "NA"} {
          lappend flats $flat
        }
        if {$view ne "NA" && $flat ne "NA"} {
          lappend differences [expr {$view - $flat}]
        }
      }
      if {[llength $views] + [llength $flats] == 0} {
        continue
      }
      set view_worst [expr {[llength $views] ? [tcl::mathfunc::$reduce {*}$views] : "NA"}]
      set flat_worst [expr {[llength $flats] ? [tcl::mathfunc::$reduce {*}$flats] : "NA"}]
      set difference NA
      if {$view_worst ne "NA" && $flat_worst ne "NA"} {
        set difference [format %.1f [expr {$view_worst - $flat_worst}]]
      }
      set spread {NA NA NA}
      if {[llength $differences] > 0} {
        set spread [list [format %.1f [expr {[tcl::mathop::+ {*}$differences] / [llength $differences]}]] \
          [format %.1f [tcl::mathfunc::min {*}$differences]] [format %.1f [tcl::mathfunc::max {*}$differences]]]
      }
      puts $out [join [list $group [lindex $rows 0 0] [llength $rows] $figure $view_worst $flat_worst \
        $difference {*}$spread] \t]
    }
  }
  close $out
  exit 0
}

set top [env_value PORT_TOP]
set block [env_value PORT_BLOCK]
set flat [expr {[info exists ::env(PORT_BLOCK_NETLIST)] && $::env(PORT_BLOCK_NETLIST) ne ""}]

foreach lib [env_value PORT_LIBS] {
  read_liberty $lib
}
if {$flat} {
  read_verilog $::env(PORT_BLOCK_NETLIST)
}
read_verilog [env_value PORT_TOP_NETLIST]
link_design $top
set instances [get_cells -filter "ref_name == $block" *]
if {[llength $instances] == 0} {
  puts "PORT TIMING FAIL: $top holds no instance of $block"
  exit 1
}
if {$flat} {
  foreach instance $instances {
    read_spef -path [get_full_name $instance] [env_value PORT_BLOCK_SPEF]
  }
}
read_spef [env_value PORT_TOP_SPEF]

set ::clock_tree_built 1
read_sdc [env_value PORT_SDC]
set_propagated_clock [all_clocks]

# worst of some properties over pins, in ps, or NA where no path passes
proc worst {pins properties reduce} {
  set values {}
  foreach pin $pins {
    foreach property $properties {
      set value [get_property $pin $property]
      if {[string is double -strict $value] && abs($value) < 1e9} {
        lappend values $value
      }
    }
  }
  if {[llength $values] == 0} {
    return NA
  }
  return [format %.1f [tcl::mathfunc::$reduce {*}$values]]
}

proc inside_pins {pin direction} {
  return [get_pins -quiet [get_pins -quiet -of_objects [[$pin term] net]] -filter "direction == $direction"]
}

# Slack of the paths through each pin: at the pin itself for the view, at
# the leaf pins on its net inside the walker when flat. Arrival of a walker
# output at the top's loads on its net, which both sessions share, and of
# the clock at the walker's clk pin or at the first pins behind it.
set out [open [env_value PORT_OUT] w]
puts $out "pin\tdirection\tsetup_ps\thold_ps\tload_arrival_ps\tclk_arrival_ps"
foreach instance $instances {
  set name [get_full_name $instance]
  set clock_pin [get_pins $name/clk]
  if {$flat} {
    set clock_pin [inside_pins $clock_pin input]
  }
  set clock_arrival [worst $clock_pin arrival_max_rise max]
  foreach {direction ports} [list input $walker_input_ports output $walker_output_ports] {
    foreach port $ports {
      foreach pin [get_pins $name/$port*] {
        set through $pin
        if {$flat} {
          set through [inside_pins $pin $direction]
        }
        set load_arrival NA
        if {$direction eq "output"} {
          set loads [lmap load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
            if {[string match $name/* [get_full_name $load]]} continue
            set load
          }]
          set load_arrival [worst $loads {arrival_max_rise arrival_max_fall} max]
        }
        puts $out [join [list [get_full_name $pin] $direction [worst $through slack_max min] \
          [worst $through slack_min min] $load_arrival $clock_arrival] \t]
      }
    }
  }
}
close $out

# worst setup and hold paths through the pins named, beside the table
if {[info exists ::env(PORT_PATHS)] && $::env(PORT_PATHS) ne ""} {
  set report [file rootname [env_value PORT_OUT]].paths.rpt
  file delete $report
  foreach pin $::env(PORT_PATHS) {
    foreach delay {max min} {
      report_checks -through [get_pins $pin] -path_delay $delay -format full_clock_expanded \
        -fields {slew cap} -digits 1 >> $report
    }
  }
}
puts "PORT TIMING written: [env_value PORT_OUT]"
