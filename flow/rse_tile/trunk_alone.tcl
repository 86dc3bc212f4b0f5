# rse_tile clock trunk alone on the empty floorplan, routed and extracted

source [file join [file dirname [file normalize [info script]]] setup.tcl]
source [file join $tile_flow_dir .. lib corners.tcl]
source [file join $tile_flow_dir trunk.tcl]

# The design's constraints name cells that this stage removes, so the clock
# is all it times.
tile_load_corners 0
source [flow_env PLATFORM_DIR]/setRC.tcl
set block [flow_block]

# nothing but the walkers, the end caps and taps, and the trunk
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    odb::dbInst_destroy $inst
  }
}
set trunk_walker_taps {}
trunk_build [flow_env RESULT_DIR]/trunk_plan.tsv clk 0
foreach net [$block getNets] {
  if {![$net isSpecial] && ![string match ctrunk_* [$net getName]] && ![string match ctap_* [$net getName]]
      && [$net getName] ne [[[$block findBTerm clk] getNet] getName]} {
    odb::dbNet_destroy $net
  }
}
foreach {tap driver anchor cell} $trunk_taps {
  if {$tap ni $trunk_walker_taps} {
    set_load $trunk_alone_load_ff [get_nets [trunk_net_name ctap_$tap]]
  }
}
create_clock -name clk -period $trunk_alone_period [get_ports clk]
set_propagated_clock [all_clocks]

# routing of the trunk and the walker pins alone
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
trunk_routing
global_route -congestion_report_file $report_dir/trunk_alone_congestion.rpt
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -output_drc $report_dir/trunk_alone_drc.rpt
set markers [pnr_route_markers]
flow_require {$markers == 0} "trunk: $markers router violations left"
flow_save_stage trunk_alone

extract_parasitics -ext_model_file [flow_env PLATFORM_DIR]/rcx_patterns.rules
write_spef [flow_env RESULT_DIR]/trunk_alone.spef
read_spef [flow_env RESULT_DIR]/trunk_alone.spef

# each tap's arrival, late at the slow corner and early at the fast one
set out [open $report_dir/trunk_alone.txt w]
puts $out "arrival at each tap, no derate, taps without a walker loaded with $trunk_alone_load_ff fF"
puts $out [format "%-6s %-8s %10s %10s %10s" tap driver slow_ps fast_ps wire_um]
set lengths [dict create]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    dict set lengths [$net getName] [flow_um [$wire getLength]]
  }
}
set slow {}
set fast {}
foreach {tap driver anchor cell} $trunk_taps {
  set pin [get_pins ctap_$tap/Y]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  lappend slow $late
  lappend fast $early
  set length [expr {[dict exists $lengths [trunk_net_name ctrunk_$driver]] ? [dict get $lengths [trunk_net_name ctrunk_$driver]] : 0.0}]
  puts $out [format "%-6s %-8s %10.1f %10.1f %10.1f" $tap $driver $late $early $length]
}
puts $out [format "taps from %.1f to %.1f ps at the slow corner, %.1f to %.1f ps at the fast one" \
  [tcl::mathfunc::min {*}$slow] [tcl::mathfunc::max {*}$slow] [tcl::mathfunc::min {*}$fast] [tcl::mathfunc::max {*}$fast]]
puts $out "\nrouted length of each trunk net (um)"
foreach {node parent anchor cell} $trunk_nodes {
  puts $out [format "%-10s %10.1f" ctrunk_$node [expr {[dict exists $lengths [trunk_net_name ctrunk_$node]] ? [dict get $lengths [trunk_net_name ctrunk_$node]] : 0.0}]]
}
close $out
puts [format "trunk: taps at %.1f to %.1f ps (slow) and %.1f to %.1f ps (fast)" \
  [tcl::mathfunc::min {*}$slow] [tcl::mathfunc::max {*}$slow] [tcl::mathfunc::min {*}$fast] [tcl::mathfunc::max {*}$fast]]
