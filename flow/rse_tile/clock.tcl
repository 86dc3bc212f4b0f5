# rse_tile clock trunk and local trees, scan output gates and repair at both corners

source [file join [file dirname [file normalize [info script]]] setup.tcl]
foreach file {corners.tcl scan_outputs.tcl clock.tcl} {
  source [file join $tile_flow_dir .. lib $file]
}
source [file join $tile_flow_dir trunk.tcl]

tile_load_corners
tile_flow_exceptions

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# scan outputs at 0 outside shift, as the RTL ties them
scan_gate_outputs $scan_enable $scan_out_port $scan_gate

# The trunk puts each clk sink on its group's tap by name, so the spare flops,
# which stand in every channel, stay off until the local trees are built.
set spare_clocks [spare_detach_clocks clk]

# trunk on its sites, every clk sink on its tap
set trunk_walker_taps {}
set trunk_nets [trunk_build [flow_env RESULT_DIR]/trunk_plan.tsv clk]
dict for {tap count} $trunk_pads_first {
  if {$count > 0} {
    trunk_pad $tap $count
  }
}
# The trunk's wide wires go into every estimate from here on.
trunk_routing
set_dont_touch [get_cells {ctrunk_* ctap_*}]
set_dont_touch [get_nets [lmap node [dict keys $trunk_nets] {
  if {[string match tap_* $node]} continue
  [dict get $trunk_nets $node] getName
}]]

# Local trees below every tap, its ungated registers and every clock gate.
trunk_split_gates
set local_roots {}
foreach {tap driver anchor cell} $trunk_taps {
  if {$tap ni $trunk_walker_taps} {
    lappend local_roots [lindex [dict get $trunk_pads $tap] 0]
  }
  lappend local_roots [lindex [dict get $trunk_pads ${tap}_flops] 0]
}
foreach inst [[flow_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} {
      lappend local_roots [$net getName]
    }
  }
}
lappend local_roots [[[[flow_block] findBTerm hclk] getNet] getName]
clock_tree_synthesis -clk_nets $local_roots -buf_list $clock_buffers -root_buf $clock_root \
  {*}[pnr_clock_bounds $clock_skew_max $clock_slew_max]
spare_attach_clocks $spare_clocks clk
tile_timing_after_tree
tile_check_constraints $report_dir/clock_constraints.txt
estimate_parasitics -placement
tile_report_groups $report_dir/clock_groups_tree.txt

# every tap's registers padded to the walkers' depth below the taps
tile_pad_walkers
tile_pad_taps $trunk_pad_rounds
tile_report_groups $report_dir/clock_groups.txt

# Chains stitched by place cross the tree's branches at every other flop, and
# the on-chip variation of those branches cost 9,600 hold buffers on the
# scan inputs. Stitched again in the tree's order, each chain keeps its length.
scan_restitch_by_tree [flow_env RESULT_DIR]/scan_chains.tsv [flow_env RESULT_DIR]/scan_chains_tree.tsv \
  [dict keys $scan_clock_chains] $sync_first_stage_patterns $scan_out_port $scan_inverter $scan_end_avoid

# repair at both corners
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
# Flat timing counts the input budgets from the mean arrival of every
# register, the walkers' own included, and so reads the data inputs' hold 25
# to 39 ps lower than the top's view (runs E5 and E3). Their hold is repaired
# here, where the buffers still find room beside the stage, with a lower
# minimum input delay; the constraints are then read again, and the ECO on
# the routed database mends what flat timing still finds.
set core_reference [at_mean_arrival clk]
foreach {ports extra} $input_hold_extra {
  set_input_delay {*}$core_reference -min [expr {-$extra}] [get_ports $ports]
}
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set kept [tile_keep_input_hold_buffers $input_hold_kept 1]
puts "clock: $kept hold buffers on the data inputs kept through the route stage's repair"
tile_timing_after_tree
detailed_placement -max_displacement $max_displacement
global_connect

check_placement -verbose -report_file_name $report_dir/clock_legality.rpt
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $report_dir/clock_grid_$net.rpt
}

flow_save_stage clocked
flow_report_stage clock
flow_report_corners clock
report_clock_latency -include_internal_latency -digits 1 > $report_dir/clock_latency.txt
tile_report_port_skew $report_dir/clock_port_skew.txt
tile_report_groups $report_dir/clock_groups_repaired.txt
tile_check_fanout_tree $scan_enable $scan_enable_fanout_max
