# Tile top level at 1.0 GHz core and 300 MHz fabric clocks, read by the flow with scan_en free

set constraints_dir [file dirname [file normalize [info script]]]
source /opt/signoff/sdc.tcl
source $constraints_dir/rse_walker_budgets.tcl

# core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# AHB-Lite fabric clock, asynchronous to clk
create_clock -name hclk -period 3333 [get_ports hclk]
set_clock_uncertainty -setup 100 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# derates
source $constraints_dir/rse_derates.tcl

# mode
if {[info exists scan_en_case]} {
    # Sign-off's func mode holds scan_en at 0, which the flow leaves free so that shift paths get hold repair.
    set_case_analysis $scan_en_case [get_ports scan_en]
}

# ports
set scan_budget_mode func
source $constraints_dir/rse_tile_interfaces.tcl

# resets and crossings
source $constraints_dir/rse_tile_crossings.tcl
