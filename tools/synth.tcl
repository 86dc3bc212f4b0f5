# gatesyn: RTL to the slow-corner netlist of one design
set design   $::env(DESIGN)
set out_dir  $::env(SYNTH_DIR)
set threads  $::env(THREADS)

set_thread_count $threads

# libraries: standard cells first, since the first file sets the units
read_liberty {*}$::env(CELL_LIBS)
read_liberty {*}$::env(MACRO_LIBS)
read_lef {*}$::env(LEF_FILES)

# DFFHQx4 has no scan twin and the set/reset flop none either; flops come in the first Vt only
set_dont_use $::env(DONT_USE)

# registers as written, so the register-level checks can pair them with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $design {*}$::env(RTL_FILES)
# The SDC sources sign-off's port budget procedures from their own folder.
read_sdc -read_dir $::env(SDC_READ_DIR) $::env(SDC_FILE)

# The clock gate wrapper's cell stays, even where its enable is constant.
set gates [get_cells -hierarchical -quiet *u_icg]
if {[llength $gates] > 0} { set_dont_touch $gates }

flow_source $::env(PLATFORM_DIR)/setRC.tcl

synthesize -effort high -stages $out_dir/stages

write_netlist $::env(NETLIST)
report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
report_estimate -path_count 4 > $out_dir/synth_estimate.txt
write_register_record $out_dir/synth_registers.tsv
