# rse_tile final stage: database, DEF and netlist, parasitics and timing at both corners, drop analysis at the bumps

source [file join [file dirname [file normalize [info script]]] setup.tcl]
source [file join $tile_flow_dir .. lib corners.tcl]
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

# Static drop at the bumps, each walker a load of its own power. The platform
# gives M8 and M9 no resistance, so they take the extraction rules' values
# here, after the database is saved.
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set_power_activity -input -activity $input_activity
set walker_mw [tile_walker_power_mw]
foreach inst [flow_insts_of $walker_master] {
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$walker_mw * 1e-3}] -corner slow
}
set drops {}
foreach {net_name volts} [list VDD [tile_supply_volts] VSS 0.0] {
  set sources $result_dir/bumps_$net_name.vsrc
  tile_write_sources $net_name $volts $sources
  with_output_to_variable text {
    analyze_power_grid -net $net_name -corner slow -vsrc $sources \
      -voltage_file $report_dir/finish_ir_$net_name.csv
  }
  set file [open $report_dir/finish_ir_$net_name.txt w]
  puts $file $text
  close $file
  flow_require {[regexp {Percentage drop\s*:\s*([\d.]+)} $text -> pct]} "no drop reported for $net_name"
  dict set drops ir_drop_${net_name}_pct $pct
  puts [format "finish: %s drops %.2f%% with walkers at %.1f mW each" $net_name $pct $walker_mw]
}
flow_write_summary $report_dir/finish_ir.txt $drops
tile_write_power_sources $result_dir/power_sources.toml
