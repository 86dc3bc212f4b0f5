# rse_tile set-up shared by the stages

set tile_flow_dir [file dirname [file normalize [info script]]]
foreach file {flow.tcl scan.tcl reports.tcl} {
  source [file join $tile_flow_dir .. lib $file]
}
source [file join $tile_flow_dir settings.tcl]

set_thread_count [flow_env THREADS]
set report_dir [flow_env REPORT_DIR]
file mkdir $report_dir
