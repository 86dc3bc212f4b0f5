# Tile ports by interface, sourced with scan_budget_mode set to func or shift

# The AXI, command, result and AHB budgets are the tile's limits for func mode. Shift mode keeps them.

# ports by interface
set axi_inputs [get_ports {axi_arready axi_rvalid axi_rdata axi_rid axi_rresp axi_rlast}]
set axi_outputs [get_ports {axi_arvalid axi_araddr axi_arid axi_arlen axi_arsize axi_arburst axi_rready}]
set command_inputs [get_ports {cmd_valid cmd_lower cmd_upper cmd_root cmd_limit}]
set command_outputs [get_ports cmd_ready]
set result_inputs [get_ports res_ready]
set result_outputs [get_ports {res_valid res_record res_scan_id}]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hwdata ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata}]

# Scan chains 0 to 46 and scan_en are on the core clock, chain 47 on the fabric clock.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 47} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_inputs [get_ports [concat scan_en $core_scan_in]]
set core_scan_outputs [get_ports $core_scan_out]
set fabric_scan_input [get_ports {scan_in[47]}]
set fabric_scan_output [get_ports {scan_out[47]}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 $axi_outputs
set_load 10 $command_outputs
set_load 10 $result_outputs
set_load 10 $ahb_outputs
set_load 10 $core_scan_outputs
set_load 10 $fabric_scan_output

set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# AXI4 read
set_input_delay {*}$core -max 390 $axi_inputs
set_input_delay {*}$core -min 0 $axi_inputs
set_output_delay {*}$core -max 390 $axi_outputs
set_output_delay {*}$core -min 0 $axi_outputs

# scan commands
set_input_delay {*}$core -max 610 $command_inputs
set_input_delay {*}$core -min 0 $command_inputs
set_output_delay {*}$core -max 610 $command_outputs
set_output_delay {*}$core -min 0 $command_outputs

# results
set_input_delay {*}$core -max 555 $result_inputs
set_input_delay {*}$core -min 0 $result_inputs
set_output_delay {*}$core -max 555 $result_outputs
set_output_delay {*}$core -min 0 $result_outputs

# AHB-Lite
set_input_delay {*}$fabric -max 1500 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 1500 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# Scan budgets are kept beside the walker's, which add the route from these pins to the walkers.
set scan_budget $tile_scan_budget_ps($scan_budget_mode)
set_input_delay {*}$core -max $scan_budget $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max $scan_budget $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$fabric -max $scan_budget $fabric_scan_input
set_input_delay {*}$fabric -min 0 $fabric_scan_input
set_output_delay {*}$fabric -max $scan_budget $fabric_scan_output
set_output_delay {*}$fabric -min 0 $fabric_scan_output
