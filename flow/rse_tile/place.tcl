# rse_tile placement at the slow corner

source [file join [file dirname [file normalize [info script]]] setup.tcl]

flow_load_stage
tile_flow_exceptions

# Repair would buffer every net that runs over a walker against crosstalk,
# which no limit of the tile asks for: after global routing that took 22,700
# buffers and overflowed 15,900 gcells. The setting stays in the database.
pnr_no_crosstalk_repair
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# global placement
global_placement -timing_driven -density $place_density
flow_save_stage global_place

# Each clock's flops form chains of their own, stitched by location.
set chain_file [flow_env RESULT_DIR]/scan_chains.tsv
set flops_by_clock [scan_flops_by_clock]
dict for {clock flops} $flops_by_clock {
  flow_require {[dict exists $scan_clock_chains $clock]} \
    "scan: [llength $flops] flops on '$clock', which has no chains"
}
set file_mode w
foreach {clock spec} $scan_clock_chains {
  lassign $spec first_chain chains
  scan_stitch $chains $scan_chain_max $scan_in_port $scan_out_port $sync_first_stage_patterns \
    $scan_inverter $chain_file [dict get $flops_by_clock $clock] $first_chain $file_mode
  set file_mode a
}
global_connect
tile_check_constraints $report_dir/place_constraints.txt

# Sign-off wants a buffer at every port; repair sizes them later.
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# The groups have put the banks and the hub in place. Every group is a fence,
# and a repair buffer joins the group of the cell that it was put in for, so a
# bus from the hub to a bank could get no buffer between them. The groups go
# before repair, and legalization keeps each cell near its place.
foreach group [[flow_block] getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [[flow_block] getRegions] {
  odb::dbRegion_destroy $region
}
# The cap on the hub's west end has spread the global placement, and the
# legalization failed with it in place (DPL-0033), so it goes too.
foreach blockage [[flow_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

# repair and legalization
detailed_placement -max_displacement $max_displacement
estimate_parasitics -placement
repair_design
detailed_placement -max_displacement $max_displacement

# The broadcast beats fan out to banks across the whole tile, and repair_design
# alone chains their buffers from bank to bank. Timing repair rebuilds those
# trees from the hub.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement -max_displacement $max_displacement
global_connect

check_placement -verbose -report_file_name $report_dir/place_legality.rpt
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $report_dir/place_grid_$net.rpt
}

set shares [flow_vt_shares [flow_area_figures]]
flow_require {[dict get $shares share_SLVT] <= $slvt_share_max} \
  "SLVT cells are [format %.1f%% [expr {100 * [dict get $shares share_SLVT]}]] of all"

flow_save_stage placed
flow_report_stage place

# channel widths and densities on the placed DEF
set checker [file join $tile_flow_dir .. .. scripts check_channels.py]
set status [catch {exec python3 $checker --def [flow_env RESULT_DIR]/placed.def \
  --lef {*}[flow_env LEF_FILES] --max-width $channel_max --max-density $channel_density_max \
  --report $report_dir/place_channels.txt} output]
puts $output
flow_require {$status == 0} "channel check failed, see $report_dir/place_channels.txt"

# worst and total negative slack of each clock's own paths
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
set groups [dict create]
foreach path $paths {
  set group [$path path_group]
  set slack [expr {[$path slack] * 1e9}]
  if {![dict exists $groups $group]} {
    dict set groups $group [list $slack 0.0 0]
  }
  lassign [dict get $groups $group] wns tns count
  dict set groups $group [list [expr {min($wns, $slack)}] [expr {$tns + min($slack, 0.0)}] [incr count]]
}
set summary [open $report_dir/place_clocks.txt w]
foreach group [lsort [dict keys $groups]] {
  lassign [dict get $groups $group] wns tns count
  set line [format "%-12s wns %8.3f ns  tns %10.3f ns  endpoints %d" $group $wns $tns $count]
  puts $summary $line
  puts "place: $line"
}
close $summary

# static drop of the placed floorplan, ahead of the tree and routing
tile_drop_analysis place $report_dir
