# rse_tile final stage: database, DEF and netlist, parasitics and timing at both corners, drop analysis at the bumps

source [file join [file dirname [file normalize [info script]]] setup.tcl]
source [file join $tile_flow_dir .. lib corners.tcl]
source [file join $tile_flow_dir trunk.tcl]
set result_dir [flow_env RESULT_DIR]

tile_load_corners
tile_timing_after_tree

foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $report_dir/finish_grid_$net.rpt
}
check_placement -verbose -report_file_name $report_dir/finish_legality.rpt

# Extraction drops the router's patches from the database, so it is saved first.
flow_save_stage final

# The kit has one set of extraction rules, so one SPEF serves every corner.
extract_parasitics -ext_model_file [flow_env PLATFORM_DIR]/rcx_patterns.rules
write_spef $result_dir/final.spef
foreach corner {SS FF} {
  file copy -force $result_dir/final.spef $result_dir/final_$corner.spef
}
read_spef $result_dir/final.spef

set figures [flow_area_figures]
flow_write_summary $report_dir/finish_summary.txt $figures
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/finish_electrical.txt
flow_report_corners finish
report_clock_latency -include_internal_latency -digits 1 > $report_dir/finish_latency.txt
tile_report_port_skew $report_dir/finish_port_skew.txt
tile_report_groups $report_dir/finish_groups.txt

# Static drop at the bumps, after the database is saved
tile_drop_analysis finish $result_dir slow
tile_write_power_sources $result_dir/power_sources.toml
