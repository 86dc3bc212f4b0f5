# rse_walker hand-off views: the abstract and one corner's timing model

set lib_dir [file dirname [file normalize [info script]]]/../lib
source $lib_dir/flow.tcl
source $lib_dir/corners.tcl
source [file dirname [info script]]/settings.tcl

set_thread_count [flow_env THREADS]
set role [flow_env VIEW_ROLE]
set result_dir [flow_env RESULT_DIR]

# One corner a session: with several loaded, the fast model takes the slow clock-to-output.
flow_read_kit
read_db [flow_env STAGE_IN]
flow_timing

# Routed stages carry extracted parasitics and a clock tree; earlier ones take the placement estimate.
set spef [flow_env VIEW_SPEF none]
if {$spef ne "none"} {
  flow_timing_after_tree
  read_spef $spef
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name rse_walker_$role -cell_name rse_walker $result_dir/rse_walker_$role.lib

if {$role eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $result_dir/rse_walker.lef
}
