# rse_walker final stage: database, DEF and netlist, then parasitics and timing for the views

set lib_dir [file dirname [file normalize [info script]]]/../lib
source $lib_dir/flow.tcl
source $lib_dir/corners.tcl
source $lib_dir/reports.tcl
source [file dirname [info script]]/settings.tcl
source [flow_env PNR_HOOKS]

set report_dir [flow_env REPORT_DIR]
set result_dir [flow_env RESULT_DIR]
set_thread_count [flow_env THREADS]

flow_load_corners
flow_timing_after_tree

foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $report_dir/finish_grid_$net.rpt
}
check_placement -verbose -report_file_name $report_dir/finish_legality.rpt

# Extraction drops the router's patches from the database, so it is saved first.
flow_save_stage final

# The kit has one set of extraction rules, so one SPEF serves every corner.
extract_parasitics -ext_model_file [flow_env PLATFORM_DIR]/rcx_patterns.rules
write_spef $result_dir/final.spef
read_spef $result_dir/final.spef

set figures [flow_area_figures]
flow_write_summary $report_dir/finish_summary.txt $figures
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/finish_electrical.txt
flow_report_corners finish
