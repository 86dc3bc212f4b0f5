# rse_walker layout settings, by stage

# floorplan
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054
set core_utilization 0.52
set utilization_tolerance 0.015
set core_margin 1.08
set north_band_min 16.2
set aspect_ratio 1.0
set macro_grid 2.16
set macro_halo_x 3.24
set macro_halo_y 1.08
set macro_gap 2.16

# SRAM columns, south first; each entry: role, master, instance pattern
set east_macros {
  {key_store   fakeram7_64x256 *key_store*}
  {line_buffer fakeram7_64x256 *line_buffer*}
}
set west_macros {
  {stack1 fakeram_256x64 *stack?1?*}
  {stack0 fakeram_256x64 *stack?0?*}
}
set east_orientation R0
set west_orientation MY

# pins: north edge, groups from west to east
set pin_layer M5
set pin_pitch_tracks 2
set pin_length 0.4
set pin_group_gap 1.0
set pin_groups {scan_ rst_n clk cmd_ rq_ rs_ res_ sts_}
set pin_centre_group rs_

# taps and grid
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set rail_width 0.018
set strap_layer M5
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 0.3

# routing
set min_routing_layer M2
set max_routing_layer M5

# scan
set scan_chains 4
set scan_chain_max 2000
set scan_enable scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set sync_first_stage_patterns {*stage1*}
set scan_inverter INVx2_ASAP7_75t_L

# placement
set place_density 0.60
set port_buffer BUFx2_ASAP7_75t_L
set setup_margin 0
set slvt_share_max 0.32
