# Tile top level, scan shift at 100 MHz on both clocks

set constraints_dir [file dirname [file normalize [info script]]]
source /opt/signoff/sdc.tcl
source $constraints_dir/rse_walker_budgets.tcl

# shift clocks, still asynchronous to each other
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 100 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# derates
source $constraints_dir/rse_derates.tcl

# Shift mode holds scan_en at 1, so that every chain shifts.
set_case_analysis 1 [get_ports scan_en]

# ports
set scan_budget_mode shift
source $constraints_dir/rse_tile_interfaces.tcl

# resets and crossings
source $constraints_dir/rse_tile_crossings.tcl
