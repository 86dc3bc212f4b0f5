# rse_tile clock trees, scan output gates and repair at both corners

source [file join [file dirname [file normalize [info script]]] setup.tcl]
foreach file {corners.tcl scan_outputs.tcl} {
  source [file join $tile_flow_dir .. lib $file]
}

tile_load_corners
tile_flow_exceptions
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# scan outputs at 0 outside shift, as the RTL ties them
scan_gate_outputs $scan_enable $scan_out_port $scan_gate

# The walkers' timing views carry their clock insertion delay, which the tree
# builder takes as the latency of each walker's clk pin. The channel flops
# then meet the walkers' port flops with little skew.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root \
  {*}[pnr_clock_bounds $clock_skew_max $clock_slew_max]
tile_timing_after_tree
tile_check_constraints $report_dir/clock_constraints.txt
tile_balance_walker_clocks $walker_delay_buffer $walker_delay_min_gap $walker_delay_rounds
tile_balance_gate_clocks $walker_delay_buffer $gate_delay_max_gap $walker_delay_rounds

# Chains stitched by place cross the tree's branches at every other flop, and
# the on-chip variation of those branches cost 9,600 hold buffers on the
# scan inputs. Stitched again in the tree's order, each chain keeps its length.
scan_restitch_by_tree [flow_env RESULT_DIR]/scan_chains.tsv [flow_env RESULT_DIR]/scan_chains_tree.tsv \
  [dict keys $scan_clock_chains] $sync_first_stage_patterns $scan_out_port $scan_inverter

# repair at both corners
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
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
tile_check_fanout_tree $scan_enable $scan_enable_fanout_max
