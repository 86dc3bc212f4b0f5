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
set measure_faults {}

# Register groups of the arrival measure and their designed offsets. Only
# these two variables are taken from the layout settings, each in a safe
# interpreter, so the rest of the file has no effect.
proc settings_value {path name} {
  set settings [open $path]
  set value ""
  set command ""
  foreach line [split [read $settings] \n] {
    append command $line \n
    if {![info complete $command]} {
      continue
    }
    if {[regexp "^\\s*set\\s+$name\\s" $command]} {
      set reader [interp create -safe]
      if {[catch {$reader eval $command} value]} {
        puts "FLAT TIMING FAIL: $name in $path cannot be read: $value"
        exit 1
      }
      interp delete $reader
    }
    set command ""
  }
  close $settings
  return $value
}

if {[info exists ::env(FLAT_CLOCK_GROUPS)] && [string trim $::env(FLAT_CLOCK_GROUPS)] ne ""} {
  set clock_groups $::env(FLAT_CLOCK_GROUPS)
  set clock_group_offsets {}
} else {
  set settings_file [need_file [env_list FLAT_SETTINGS]]
  set clock_groups [settings_value $settings_file clock_groups]
  set clock_group_offsets [settings_value $settings_file clock_group_offsets]
}
if {[catch {dict size $clock_groups} group_count] || $group_count == 0} {
  puts "FLAT TIMING FAIL: no register groups to measure (clock_groups)"
  exit 1
}

# A group left out of the offsets is designed to sit at the mean of all groups.
if {[catch {dict size $clock_group_offsets}]} {
  puts "FLAT TIMING FAIL: clock_group_offsets is not a list of groups and offsets: $clock_group_offsets"
  exit 1
}
dict for {group offset} $clock_group_offsets {
  if {![dict exists $clock_groups $group]} {
    puts "FLAT TIMING FAIL: clock_group_offsets names '$group', which is not a group of clock_groups"
    exit 1
  }
  if {![string is double -strict $offset]} {
    puts "FLAT TIMING FAIL: the designed offset of group '$group' is not a number: '$offset'"
    exit 1
  }
}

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

# Worst hold and setup slack of the paths from each data input and to each
# output, for the layout's ECO, which takes the ports' budgets as flat timing
# counts them
set io_file [open $stem.io.tsv w]
puts $io_file "port\tdirection\thold_ps\tsetup_ps"
set port_count 0
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set direction [get_property $port direction]
  set figures {}
  foreach check {min max} {
    set paths [expr {$direction eq "input" ? [find_timing_paths -path_delay $check -from $port]
      : [find_timing_paths -path_delay $check -to $port]}]
    lappend figures [expr {[llength $paths] == 0 ? "" : [format %.1f [expr {[[lindex $paths 0] slack] * 1e12}]]}]
  }
  puts $io_file "[get_full_name $port]\t$direction\t[join $figures \t]"
  incr port_count
}
close $io_file
if {[info exists ::env(FLAT_IO_ONLY)] && $::env(FLAT_IO_ONLY) eq "1"} {
  puts "FLAT TIMING PORTS ($mode, $corner): $port_count ports in $stem.io.tsv"
  exit 0
}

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

# clock pin of a register, and of the register that holds a data pin
proc register_clock_pin {cell} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] in {CLK clk}} {
      return $pin
    }
  }
  puts "FLAT TIMING FAIL: no clock pin on [get_full_name $cell]"
  exit 1
}

proc clock_pin_of {data_pin} {
  return [register_clock_pin [get_cells -of_objects $data_pin]]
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

# A port group is in budget when its worst paths meet the release's setup
# and hold goals (ps).
set setup_goal_ps 0
set hold_goal_ps 10
set over_budget {}
set budget_groups 0

set port_paths [open $stem.ports.tsv w]
puts $port_paths [join {instance group pins setup_slack_ps setup_through setup_start setup_end \
  hold_slack_ps hold_through hold_start hold_end worst_skew_ps worst_skew_pin budget} "\t"]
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
    if {[llength $pins] == 0} {
      puts $port_paths [join [concat $row [lrepeat 11 ""]] "\t"]
      continue
    }
    incr budget_groups
    set over {}
    foreach check {max min} label {setup hold} goal [list $setup_goal_ps $hold_goal_ps] {
      set ends [find_timing_paths -through $pins -path_delay $check -group_path_count 1 \
        -endpoint_path_count 1 -sort_by_slack]
      if {[llength $ends] == 0} {
        lappend measure_faults "no $label path through the $group pins of $name"
        lappend row "no path" "" "" ""
        lappend over "$label not timed"
        continue
      }
      set end [lindex $ends 0]
      set slack [expr {[$end slack] * 1e12}]
      if {$slack < $goal} {
        lappend over [format "%s %.1f ps" $label $slack]
      }
      set path_pins [[$end path] pins]
      lappend row [format "%.1f" $slack] [crossing_port $path_pins $name $inside] \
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
    if {[llength $over] > 0} {
      lappend row "over: [join $over {, }]"
      lappend over_budget "$name $group [join $over {, }]"
    } else {
      lappend row "in budget"
    }
    puts $port_paths [join $row "\t"]
  }
}
close $port_paths
if {[llength $ungrouped] > 0} {
  puts "note: [llength $ungrouped] walker pins in no port group, such as [lrange $ungrouped 0 4]"
}

# Clock measures of the top, beside the verdict: arrival per register
# group, the common delay of the taps that exchange data, the named paths and
# the port registers against the mean arrival.
set measured_clock clk
set walker_names [lmap instance $instances {get_full_name $instance}]

# Each walker's port flops are the walker's ends of the pairs in the skew table.
set port_flops [dict create]
dict for {through figures} $paired {
  lassign $figures start_pin end_pin
  set walker [file dirname $through]
  foreach pin [list $start_pin [clock_pin_of $end_pin]] {
    if {[string match $walker/* [get_full_name $pin]]} {
      dict set port_flops $walker [get_full_name $pin] $pin
    }
  }
}

# A register belongs to the group with the longest pattern that matches it.
# A pattern that names a walker instance stands for that walker's port flops.
set registers [all_registers -cells -edge_triggered -clock $measured_clock]
set group_pins [dict create]
dict for {group patterns} $clock_groups {
  dict set group_pins $group [dict create]
  foreach pattern $patterns {
    set walker [regsub {/\*?$} $pattern ""]
    if {$walker in $walker_names && [dict exists $port_flops $walker]} {
      dict set group_pins $group [dict merge [dict get $group_pins $group] [dict get $port_flops $walker]]
    }
  }
}
set top_registers {}
set outside_groups {}
foreach register $registers {
  set name [get_full_name $register]
  if {[string first / $name] >= 0} {
    continue
  }
  lappend top_registers $register
  set best ""
  set best_length -1
  dict for {group patterns} $clock_groups {
    foreach pattern $patterns {
      if {[string length $pattern] > $best_length && [string match $pattern $name]} {
        set best $group
        set best_length [string length $pattern]
      }
    }
  }
  if {$best eq ""} {
    lappend outside_groups $name
    continue
  }
  set pin [register_clock_pin $register]
  dict set group_pins $best [get_full_name $pin] $pin
}
dict for {group pins} $group_pins {
  if {[dict size $pins] == 0} {
    lappend measure_faults "register group '$group' holds no $measured_clock register"
  }
}
if {[llength $outside_groups] > 0} {
  puts "note: [llength $outside_groups] $measured_clock registers of the top in no group, such as [lrange $outside_groups 0 4]"
}

# Clock path of a pin, as the leaf output pins that drive it back to the
# clock port. Each net's path is kept, since most registers share leaf nets.
set clock_paths [dict create]
proc clock_path {pin} {
  set nets {}
  set drivers {}
  set path {}
  while {[llength $nets] < 1000} {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] != 1} {
      break
    }
    set net_name [get_full_name $net]
    if {[dict exists $::clock_paths $net_name]} {
      set path [dict get $::clock_paths $net_name]
      break
    }
    set driver ""
    foreach candidate [get_pins -quiet -of_objects $net -filter "direction == output"] {
      if {![get_property $candidate is_hierarchical]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      break
    }
    lappend nets $net_name
    lappend drivers $driver
    set pin ""
    foreach input [get_pins -of_objects [$driver instance] -filter "direction == input"] {
      if {[sta::is_clock $input]} {
        set pin $input
        break
      }
    }
    if {$pin eq ""} {
      break
    }
  }
  foreach net_name [lreverse $nets] driver [lreverse $drivers] {
    set path [linsert $path 0 $driver]
    dict set ::clock_paths $net_name $path
  }
  return $path
}

# the tap of a clock path, and the part of the path from the tap back
proc tap_part {path} {
  for {set index 0} {$index < [llength $path]} {incr index} {
    if {[string match ctap_* [get_full_name [[lindex $path $index] instance]]]} {
      return [lrange $path $index end]
    }
  }
  return {}
}

proc tap_name {part} {
  if {[llength $part] == 0} {
    return ""
  }
  return [get_full_name [[lindex $part 0] instance]]
}

# Taps are found by walking each register's clock path back to the first
# ctap_ instance. Walker registers take the tap of the walker's clock pin.
set tap_parts [dict create]
set register_taps [dict create]
set walker_taps [dict create]
set tap_sources [dict create]
set untapped {}
set has_taps [expr {[llength [get_cells -quiet ctap_*]] > 0}]
if {$has_taps} {
  foreach register $top_registers {
    set part [tap_part [clock_path [register_clock_pin $register]]]
    set tap [tap_name $part]
    if {$tap eq ""} {
      lappend untapped [get_full_name $register]
      continue
    }
    dict set tap_parts $tap $part
    dict set register_taps [get_full_name $register] $tap
    dict lappend tap_sources $tap $register
  }
  foreach walker $walker_names {
    set part [tap_part [clock_path [get_pins $walker/[lindex $walker_clock_ports 0]]]]
    set tap [tap_name $part]
    if {$tap eq ""} {
      lappend untapped $walker
      continue
    }
    dict set tap_parts $tap $part
    dict set walker_taps $walker $tap
    if {[dict exists $port_flops $walker]} {
      foreach pin [dict values [dict get $port_flops $walker]] {
        dict lappend tap_sources $tap [$pin instance]
      }
    }
  }
  if {[llength $untapped] > 0} {
    puts "note: [llength $untapped] $measured_clock registers and walkers under no ctap_ instance, such as [lrange $untapped 0 4]"
  }
}

# Taps that exchange data: the setup check of every endpoint reached from
# each tap's registers, in one search a tap.
set exchanges [dict create]
dict for {tap sources} $tap_sources {
  set ends [find_timing_paths -from $sources -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
  foreach end $ends {
    if {[$end check_role] ne "setup"} {
      continue
    }
    set name [get_full_name [[$end pin] instance]]
    set walker [lindex [split $name /] 0]
    if {[dict exists $register_taps $name]} {
      set other [dict get $register_taps $name]
    } elseif {[string first / $name] >= 0 && [dict exists $walker_taps $walker]} {
      set other [dict get $walker_taps $walker]
    } else {
      continue
    }
    set pair [lsort [list $tap $other]]
    set direction [expr {$tap eq $other ? "own" : ($tap eq [lindex $pair 0] ? "forward" : "back")}]
    dict set exchanges $pair $direction 1
  }
}

# The named paths, with their clock paths expanded. Each must find a path.
set register_names [dict create]
foreach register $registers {
  dict set register_names [get_full_name $register] 1
}

proc clk_registers {patterns} {
  set cells {}
  foreach cell [get_cells -quiet $patterns] {
    if {[dict exists $::register_names [get_full_name $cell]]} {
      lappend cells $cell
    }
  }
  return $cells
}

# Register patterns of the named paths. The port stages' names still follow
# the top's RTL as it changes, so every path that can follows its pins
# instead, and only these patterns name registers.
set named_registers {
  line_copies     {u_line_copy_a.* u_line_copy_b.*}
  w0_line_bank    {u_walker_0/rs_*_q*}
  w5_line_bank    {u_walker_5/rs_*_q*}
  command_stage   {u_dispatch.u_input.* u_dispatch.held* u_dispatch.cmd_ready* u_dispatch.credits*}
  command_valid   {u_dispatch.held*}
  w0_request_bank {u_port_w0.u_rq_bank.*}
  ar_queue        {u_arbiter.g_entry*}
  router_wait     {u_router.beat_wait*}
}

proc named {key} {
  return [clk_registers [dict get $::named_registers $key]]
}

# the registers that drive the given output ports
proc output_stage {ports} {
  set cells {}
  set ports [get_ports -quiet $ports]
  if {[llength $ports] == 0} {
    return {}
  }
  foreach pin [get_fanin -to $ports -startpoints_only -flat] {
    if {![$pin is_top_level_port] && [dict exists $::register_names [get_full_name [$pin instance]]]} {
      lappend cells [$pin instance]
    }
  }
  return [lsort -unique $cells]
}

set r_inputs [get_ports -quiet {axi_rvalid axi_rid*}]
set named_paths [list \
  "R input to W0's line bank, setup (goal at SS)" max \
    [list -from [named line_copies] -to [named w0_line_bank]] \
  "R input to W5's line bank, hold (goal at FF)" min \
    [list -from [named line_copies] -to [named w5_line_bank]] \
  "cmd_valid into the command input stage, setup (goal at SS)" max \
    [list -from [get_ports -quiet cmd_valid] -to [named command_stage]] \
  "result outputs res_*, hold (goal at FF)" min \
    [list -to [get_ports -quiet -filter "direction == output" res_*]] \
  "W0's request bank to the AR queue, setup (goal at SS)" max \
    [list -from [named w0_request_bank] -to [named ar_queue]] \
  "res_ready into its output stage, setup (goal at SS)" max \
    [list -from [get_ports -quiet res_ready] -to $top_registers] \
  "axi_arready into its output stage, setup (goal at SS)" max \
    [list -from [get_ports -quiet axi_arready] -to $top_registers] \
  "axi_rvalid and axi_rid into axi_rready, setup (goal at SS)" max \
    [list -from $r_inputs -to [output_stage axi_rready]] \
  "axi_rvalid and axi_rid into the router's wait flop, setup (goal at SS)" max \
    [list -from $r_inputs -to [named router_wait]] \
  "cmd_valid into cmd_ready's next state, setup (goal at SS)" max \
    [list -from [get_ports -quiet cmd_valid] -to [output_stage cmd_ready]] \
  "cmd_valid into its valid flop, setup (goal at SS)" max \
    [list -from [get_ports -quiet cmd_valid] -to [named command_valid]] \
]
set named_report [open $stem.named.rpt w]
close $named_report
foreach {title check ends} $named_paths {
  set named_report [open $stem.named.rpt a]
  puts $named_report "\n==== $title"
  close $named_report
  set found {}
  if {[llength [lindex $ends 1]] > 0 && [llength [lindex $ends end]] > 0} {
    set found [find_timing_paths {*}$ends -path_delay $check -group_path_count 1 -endpoint_path_count 1]
  }
  if {[llength $found] == 0} {
    lappend measure_faults "no path for the named path '$title'"
    set named_report [open $stem.named.rpt a]
    puts $named_report "no path"
    close $named_report
    continue
  }
  report_checks {*}$ends -path_delay $check -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
    >> $stem.named.rpt
}

# Port registers: the top's registers that a top-level port reaches or that
# reach one, which sign-off's clocks check holds against the mean arrival of
# all the top's registers. Arcs that case analysis disables are not
# followed, so the scan inputs' first flops count in shift mode only.
set top_register_cells [dict create]
foreach register [all_registers -cells -edge_triggered] {
  if {[string first / [get_full_name $register]] < 0} {
    dict set top_register_cells [get_full_name $register] $register
  }
}
set port_sides [dict create]
set data_inputs [all_inputs -no_clocks]
set data_outputs [all_outputs]
set reached [dict create input {} output {}]
if {[llength $data_inputs] > 0} {
  dict set reached input [get_fanout -from $data_inputs -endpoints_only -flat -trace_arcs enabled]
}
if {[llength $data_outputs] > 0} {
  dict set reached output [get_fanin -to $data_outputs -startpoints_only -flat -trace_arcs enabled]
}
dict for {side pins} $reached {
  foreach pin $pins {
    if {[$pin is_top_level_port]} {
      continue
    }
    set name [get_full_name [$pin instance]]
    if {![dict exists $top_register_cells $name]} {
      continue
    }
    if {[dict exists $port_sides $name] && [dict get $port_sides $name] ne $side} {
      dict set port_sides $name both
    } else {
      dict set port_sides $name $side
    }
  }
}

# Arrivals are read from here on, once every path search is done.
proc clock_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
    return ""
  }
  return $arrival
}

proc late_arrival {pin} {
  set arrival [clock_arrival $pin]
  if {$arrival eq ""} {
    puts "FLAT TIMING FAIL: no clock arrival at [get_full_name $pin]"
    exit 1
  }
  return $arrival
}

set group_means [dict create]
dict for {group pins} $group_pins {
  set arrivals [lmap pin [dict values $pins] {late_arrival $pin}]
  if {[llength $arrivals] > 0} {
    dict set group_means $group [list [llength $arrivals] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  }
}
set groups_file [open $stem.groups.tsv w]
puts $groups_file "group\tregisters\tmean_ps\tmin_ps\tmax_ps\tspread_ps\tdesigned_ps\tdeviation_ps"
set worst_deviation ""
set worst_deviation_group ""
if {[dict size $group_means] > 0} {
  set overall [expr {[tcl::mathop::+ {*}[lmap figures [dict values $group_means] {lindex $figures 1}]] \
    / [dict size $group_means]}]
  dict for {group pins} $group_pins {
    set designed [expr {[dict exists $clock_group_offsets $group] ? [dict get $clock_group_offsets $group] : 0.0}]
    if {![dict exists $group_means $group]} {
      puts $groups_file [format "%s\t0\t\t\t\t\t%+.1f\t" $group $designed]
      continue
    }
    lassign [dict get $group_means $group] count mean least most
    set spread [expr {$mean - $overall}]
    set deviation [expr {$spread - $designed}]
    puts $groups_file [format "%s\t%d\t%.1f\t%.1f\t%.1f\t%+.1f\t%+.1f\t%+.1f" $group $count $mean $least $most \
      $spread $designed $deviation]
    if {$worst_deviation eq "" || abs($deviation) >= abs($worst_deviation)} {
      set worst_deviation $deviation
      set worst_deviation_group $group
    }
  }
  puts $groups_file [format "mean of the groups\t\t%.1f\t\t\t\t\t" $overall]
}
close $groups_file

set taps_file [open $stem.taps.tsv w]
puts $taps_file "tap_a\ttap_b\tpaths\tlast_common\tcommon_ps\ttap_a_ps\ttap_b_ps"
if {!$has_taps} {
  puts $taps_file "# no ctap_ instance in $top, so there are no taps to pair"
}
foreach pair [lsort [dict keys $exchanges]] {
  lassign $pair tap_a tap_b
  set path_a [dict get $tap_parts $tap_a]
  set path_b [dict get $tap_parts $tap_b]
  set common ""
  foreach pin_a [lreverse $path_a] pin_b [lreverse $path_b] {
    if {$pin_a eq "" || $pin_b eq "" || [get_full_name $pin_a] ne [get_full_name $pin_b]} {
      break
    }
    set common $pin_a
  }
  set directions [dict keys [dict get $exchanges $pair]]
  set paths [expr {"own" in $directions ? "own" : ([llength $directions] == 2 ? "both" : \
    ($directions eq "forward" ? "$tap_a to $tap_b" : "$tap_b to $tap_a"))}]
  if {$common eq ""} {
    lappend measure_faults "taps $tap_a and $tap_b share no trunk instance"
    continue
  }
  puts $taps_file [format "%s\t%s\t%s\t%s\t%.1f\t%.1f\t%.1f" $tap_a $tap_b $paths \
    [get_full_name [$common instance]] [late_arrival $common] \
    [late_arrival [lindex $path_a 0]] [late_arrival [lindex $path_b 0]]]
}
close $taps_file

# Port registers against the mean arrival of the top's registers. One whose
# arrival can't be read, or that no clock reaches, fails the measure.
set port_goal_ps 40
set port_rows {}
set unread {}
set other_clock 0
if {[llength $top_registers] == 0} {
  lappend measure_faults "the top has no $measured_clock register, so there is no mean arrival"
} else {
  set top_arrivals [lmap register $top_registers {late_arrival [register_clock_pin $register]}]
  set top_mean [expr {[tcl::mathop::+ {*}$top_arrivals] / [llength $top_arrivals]}]
  dict for {name side} $port_sides {
    set pin [register_clock_pin [dict get $top_register_cells $name]]
    if {![dict exists $register_names $name] && [llength [get_property $pin clocks]] > 0} {
      incr other_clock
      continue
    }
    set arrival [expr {[dict exists $register_names $name] ? [clock_arrival $pin] : ""}]
    if {$arrival eq ""} {
      lappend unread $name
      lappend port_rows [list $name $side "" ""]
    } else {
      lappend port_rows [list $name $side $arrival [expr {$arrival - $top_mean}]]
    }
  }
}
set port_rows [lsort -real -decreasing -index 4 [lmap row $port_rows {
  linsert $row end [expr {[lindex $row 3] eq "" ? 1e9 : abs([lindex $row 3])}]
}]]
set port_file [open $stem.port_registers.tsv w]
puts $port_file "register\tside\tarrival_ps\tfrom_mean_ps"
set worst_port ""
set ports_over 0
foreach row $port_rows {
  lassign $row name side arrival from_mean
  if {$arrival eq ""} {
    puts $port_file "$name\t$side\tno $measured_clock arrival\t"
    continue
  }
  puts $port_file [format "%s\t%s\t%.1f\t%+.1f" $name $side $arrival $from_mean]
  if {$worst_port eq ""} {
    set worst_port $row
  }
  if {abs($from_mean) > $port_goal_ps} {
    incr ports_over
  }
}
if {[info exists top_mean]} {
  puts $port_file [format "mean of the top's %d registers\t\t%.1f\t" [llength $top_registers] $top_mean]
}
close $port_file
if {[llength $unread] > 0} {
  lappend measure_faults [format "%d port registers without a %s arrival, such as %s" \
    [llength $unread] $measured_clock [join [lrange $unread 0 4] {, }]]
}
if {[info exists top_mean] && $worst_port eq "" && [llength $unread] == 0} {
  lappend measure_faults "no $measured_clock register of the top is on a port path"
}
if {$other_clock > 0} {
  puts "note: $other_clock port registers of other clocks than $measured_clock are left out of the mean arrival"
}

# Goals, recorded beside the verdict and never part of it
if {$worst_deviation eq ""} {
  set group_goal [list 0 "group arrivals against their designed offsets: not measured, goal 10 ps"]
} else {
  set group_goal [list [expr {abs($worst_deviation) <= 10}] \
    [format "group arrivals against their designed offsets: worst %+.1f ps (%s), goal 10 ps" \
      $worst_deviation $worst_deviation_group]]
}
if {$worst_port eq "" || [llength $unread] > 0} {
  set port_goal [list 0 [format "%s: not measured (%d without an arrival), goal %d ps" \
    "port registers against the mean arrival" [llength $unread] $port_goal_ps]]
} else {
  lassign $worst_port name side arrival from_mean
  set port_goal [list [expr {$ports_over == 0}] \
    [format "%s: worst %+.1f ps (%s at %.1f ps, mean %.1f ps), %d of %d over %d ps, goal %d ps" \
      "port registers against the mean arrival" $from_mean $name $arrival $top_mean \
      $ports_over [llength $port_rows] $port_goal_ps $port_goal_ps]]
}
set budget_text [format "%s (setup at least %d ps, hold at least %d ps): %d of %d port groups over" \
  "walker port paths in budget" $setup_goal_ps $hold_goal_ps [llength $over_budget] $budget_groups]
if {[llength $over_budget] > 10} {
  append budget_text " ([join [lrange $over_budget 0 9] {; }]; and more in ports.tsv)"
} elseif {[llength $over_budget] > 0} {
  append budget_text " ([join $over_budget {; }])"
}
set goal_lines [list \
  $group_goal \
  $port_goal \
  [list [expr {abs($worst_skew) <= 100}] [format "worst port-register skew %.1f ps, goal 100 ps" $worst_skew]] \
  [list [expr {$setup_wns * 1e12 >= $setup_goal_ps}] \
    [format "setup WNS %.1f ps, goal at least %d ps" [expr {$setup_wns * 1e12}] $setup_goal_ps]] \
  [list [expr {$hold_wns * 1e12 >= $hold_goal_ps}] \
    [format "hold WNS %.1f ps, goal at least %d ps" [expr {$hold_wns * 1e12}] $hold_goal_ps]] \
  [list [expr {[llength $over_budget] == 0 && $budget_groups > 0}] "$budget_text, goal none over"] \
]
foreach goal $goal_lines {
  lassign $goal met text
  puts "FLAT GOALS ($mode, $corner): $text, [expr {$met ? "met" : "missed"}]"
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
lappend faults {*}$measure_faults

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
