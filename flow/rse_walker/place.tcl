# rse_walker placement: global placement, scan chains, legal placement and repair at the slow corner

set lib_dir [file dirname [file normalize [info script]]]/../lib
source $lib_dir/flow.tcl
source $lib_dir/scan.tcl
source $lib_dir/reports.tcl
source [file dirname [info script]]/settings.tcl

set report_dir [flow_env REPORT_DIR]
set_thread_count [flow_env THREADS]

flow_load_stage
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

global_placement -timing_driven -density $place_density

# Chains follow the global placement, so stitching costs little wire.
scan_stitch $scan_chains $scan_chain_max $scan_in_port $scan_out_port $sync_first_stage_patterns \
  $scan_inverter [flow_env RESULT_DIR]/scan_chains.tsv
global_connect
flow_check_constraints $report_dir/place_constraints.txt

# Sign-off wants a buffer at every port. Timing repair rebuilt the buffers of
# some hub-fed inputs into their logic once their budget left slack, so input
# buffers are held and repair rebuilds no cones. An input that timed placement
# had already buffered keeps that buffer under its own name, so the held
# buffers are found on the ports' nets: repair took 13 such buffers off
# cmd_data and left those ports unbuffered.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
foreach bterm [[flow_block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL"} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] != 1} {
    continue
  }
  set buffer [[lindex $loads 0] getInst]
  if {[string match BUF* [[$buffer getMaster] getName]]} {
    $buffer setDoNotTouch 1
  }
}

detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
detailed_placement
global_connect

check_placement -verbose -report_file_name $report_dir/place_legality.rpt
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $report_dir/place_grid_$net.rpt
}

set shares [flow_vt_shares [flow_area_figures]]
flow_require {[dict get $shares share_SLVT] <= $slvt_share_max} \
  "SLVT cells are [format %.1f%% [expr {100 * [dict get $shares share_SLVT]}]] of all"

flow_save_stage placed
flow_report_stage place
flow_report_congestion place
