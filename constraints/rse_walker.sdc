# Walker partition at 1.0 GHz, read by the flow with scan_en free

set constraints_dir [file dirname [file normalize [info script]]]
source /opt/signoff/sdc.tcl
source $constraints_dir/rse_walker_budgets.tcl

# core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# The top's clock tree drives the walker's clock pin. Timing views written with this driver would count it into
# every arc, so the flow's view step sets RSE_WRITE_VIEWS and leaves it out.
if {![info exists ::env(RSE_WRITE_VIEWS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
}

# derates
source $constraints_dir/rse_derates.tcl

# The fakeram macros have only a typical view, so their cells carry 10% instead of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]

# mode
if {[info exists scan_en_case]} {
    # Sign-off's func mode holds scan_en at 0, which the flow leaves free so that shift paths get hold repair.
    set_case_analysis $scan_en_case [get_ports scan_en]
}

# ports
walker_interface func
