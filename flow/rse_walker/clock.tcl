# rse_walker clock tree: register tree at the slow corner, SRAM clocks beside its leaves, repair at both corners

set lib_dir [file dirname [file normalize [info script]]]/../lib
source $lib_dir/flow.tcl
source $lib_dir/corners.tcl
source $lib_dir/clock.tcl
source $lib_dir/scan_outputs.tcl
source $lib_dir/reports.tcl
source [file dirname [info script]]/settings.tcl
source [flow_env PNR_HOOKS]

set report_dir [flow_env REPORT_DIR]
set_thread_count [flow_env THREADS]

flow_load_corners
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# scan outputs at 0 outside shift
set scan_gate AND2x2_ASAP7_75t_R
scan_gate_outputs $scan_enable $scan_out_port $scan_gate

# The tree builder gives macros a tree of their own, which clocks the SRAMs
# ahead of the flops and costs hold buffers at their outputs. Their pins stay
# off the net for the build and get buffers beside the register tree's leaves
# after it.
set sram_clocks [clock_detach_macros clk]
flow_require {[llength $sram_clocks] == 4} "clock: [llength $sram_clocks] SRAM clock pins, not 4"

# tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root BUFx12_ASAP7_75t_L
set clock_skew_max 30
set clock_slew_max 45
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root \
  {*}[pnr_clock_bounds $clock_skew_max $clock_slew_max]

clock_attach_macros $sram_clocks clk
flow_timing_after_tree
flow_check_constraints $report_dir/clock_constraints.txt

# repair at both corners
# Hold inside a walker reads a few ps worse in the tile's flat timing than alone, and the tile wants +10 ps there.
set hold_margin 14
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
detailed_placement
global_connect

check_placement -verbose -report_file_name $report_dir/clock_legality.rpt
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $report_dir/clock_grid_$net.rpt
}

flow_save_stage clocked
flow_report_stage clock
flow_report_corners clock
