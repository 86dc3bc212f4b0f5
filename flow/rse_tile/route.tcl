# rse_tile routing: global route and repair, detailed route on M2 to M7, fill

source [file join [file dirname [file normalize [info script]]] setup.tcl]
source [file join $tile_flow_dir .. lib corners.tcl]
source [file join $tile_flow_dir trunk.tcl]

tile_load_corners
tile_timing_after_tree
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

trunk_routing

# The router's model leaves a few gcells over by one track where the walkers'
# pins meet their edges, whatever the rounds. Those are left to the detailed
# router, and any other overflow stops the stage.
file delete $report_dir/route_congestion.rpt
global_route -allow_congestion -congestion_iterations $congestion_iterations \
  -congestion_report_file $report_dir/route_congestion.rpt -verbose
tile_check_overflow $report_dir/route_congestion.rpt $overflow_max $overflow_tracks_max

# repair on global routes
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement -max_displacement $max_displacement
check_placement -verbose -report_file_name $report_dir/route_legality.rpt
file delete $report_dir/route_congestion.rpt
global_route -allow_congestion -congestion_iterations $congestion_iterations \
  -congestion_report_file $report_dir/route_congestion.rpt -verbose
tile_check_overflow $report_dir/route_congestion.rpt $overflow_max $overflow_tracks_max
flow_report_corners global_route

# The kit's LEF has no antenna rules, so any violation found here stops the stage.
set antennas [check_antennas -report_file $report_dir/route_antennas.rpt]
flow_require {$antennas == 0} "route: $antennas antenna violations"

detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -output_drc $report_dir/route_drc.rpt {*}[pnr_route_time $detail_route_seconds]
set markers [pnr_route_markers]
if {$markers > 0} {
  # An unclean route is kept for inspection under a name of its own, and the stage still fails.
  flow_save_stage routed_unclean
  filler_placement $fill_cells
  write_def [flow_env RESULT_DIR]/routed_unclean_filled.def
}
flow_require {$markers == 0} "route: $markers router violations left, see $report_dir/route_drc.rpt"

# fill every row, each gap with fillers of its neighbours' Vt
filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $report_dir/route_fill_legality.rpt

set faults [pnr_wiring_faults]
flow_require {$faults == 0} "route: $faults wiring faults"

flow_save_stage routed

# Parasitics of the routed layout for the ECO stage. Extraction drops the
# router's patches, so it comes after the database is saved.
extract_parasitics -ext_model_file [flow_env PLATFORM_DIR]/rcx_patterns.rules
write_spef [flow_env RESULT_DIR]/routed.spef
