# rse_walker layout settings, by stage

# floorplan
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054
set core_utilization 0.52
# The 1.0 ns walker meets this band only with the kit's small cells, which its rules.mk frees.
set utilization_tolerance 0.015
# The tile places its copies by this outline, so the die keeps it when synthesis moves the cell area a little.
set die_frozen {131.976 132.030}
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
# At three tracks a pin the groups west of rs_ would need 5 um more than the edge has, so rq_ stands east of
# it. The two sides then balance within 1 um and rs_ stays centred.
set pin_layer M5
set pin_pitch_tracks 3
set pin_length 0.4
set pin_group_gap 1.0
set pin_groups {scan_ rst_n clk cmd_ rs_ rq_ res_ sts_}
set pin_centre_group rs_

# taps and grid
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set rail_width 0.018
set strap_layer M5
# The straps are the walker's supply pins, and the tile draws each copy's current at their middles. Their
# width is on M5's width table and an odd multiple of 24 nm, as the deck wants.
set strap_width 0.408
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 0.3
# Two cuts a via from the rails up, as under narrow straps: full-width stacks put 0.38 um pads on M3 and M4
# at every rail and close the tracks under the straps.
set strap_via_columns 2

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
