# rse_walker routing: global route and repair, detailed route on M2 to M5, fill

set lib_dir [file dirname [file normalize [info script]]]/../lib
source $lib_dir/flow.tcl
source $lib_dir/corners.tcl
source $lib_dir/reports.tcl
source [file dirname [info script]]/settings.tcl
source [flow_env PNR_HOOKS]

set report_dir [flow_env REPORT_DIR]
set_thread_count [flow_env THREADS]

flow_load_corners
flow_timing_after_tree
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# Global route without -allow_congestion stops the stage on any overflow.
global_route -congestion_report_file $report_dir/route_congestion.rpt -verbose

# repair on global routes
# Hold inside a walker reads a few ps worse in the tile's flat timing than alone, and the tile wants +10 ps there.
set hold_margin 14
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
detailed_placement
check_placement -verbose -report_file_name $report_dir/route_legality.rpt
global_route -congestion_report_file $report_dir/route_congestion.rpt -verbose
flow_report_corners route_global

# The kit's LEF has no antenna rules and the kit no diode cell, so any
# violation found here stops the stage.
set antennas [check_antennas -report_file $report_dir/route_antennas.rpt]
flow_require {$antennas == 0} "route: $antennas antenna violations"

detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -output_drc $report_dir/route_drc.rpt
set markers [pnr_route_markers]
flow_require {$markers == 0} "route: $markers router violations left, see $report_dir/route_drc.rpt"

# fill every row, each gap with fillers of its neighbours' Vt
set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $report_dir/route_fill_legality.rpt

set faults [pnr_wiring_faults]
flow_require {$faults == 0} "route: $faults wiring faults"

flow_save_stage routed
