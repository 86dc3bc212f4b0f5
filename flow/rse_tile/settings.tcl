# rse_tile layout settings, by stage

# floorplan
set site asap7sc7p5t
set row_height 0.27
set channel_max 12.0
set channel_density_max 60.0
# Gaps between walkers and to the die edges, west to east (west margin, V1,
# V2, east margin) and south to north (south margin, channels A, B and C).
# The walker is 305.5 steps of 0.432 um wide, so every gap between two
# walkers is an odd number of half steps to keep each origin on the M5 pitch.
set gaps_x {6.048 5.400 11.880 1.080}
set gaps_y {6.210 11.880 11.880 11.880}
set hub_width 25.0
set core_inset 1.08
set walker_master rse_walker
set walker_halo 0.27

# Walker origins go on a grid of both the site width and the M5 pitch, so that
# every copy's pins land on the top's M5 tracks, mirrored or not.
set walker_grid_x 0.432
set walker_grid_y 0.27

# walker slots: column, row, orientation (R0, pins on the north edge)
set walker_slots {
  u_walker_0 {0 0 R0}
  u_walker_1 {1 0 R0}
  u_walker_2 {2 0 R0}
  u_walker_3 {0 1 R0}
  u_walker_4 {1 1 R0}
  u_walker_5 {2 1 R0}
  u_walker_6 {0 2 R0}
  u_walker_7 {1 2 R0}
}

# channel groups: the row whose pins the channel faces (channel A above row
# 0, B above row 1, C above row 2), column, and the instances that go there
set channel_groups {
  channel_a0 {0 0 {u_port_w0.* u_merge.g_entry* u_merge.u_out.* u_merge.head*
    u_merge.tail* u_merge.stored* u_merge.res_valid* u_merge.credit_back* u_merge.is_*}}
  channel_a1 {0 1 {u_port_w1.*}}
  channel_a2 {0 2 {u_port_w2.*}}
  channel_b0 {1 0 {u_port_w3.*}}
  channel_b1 {1 1 {u_port_w4.*}}
  channel_b2 {1 2 {u_port_w5.*}}
  channel_c0 {2 0 {u_port_w6.*}}
  channel_c1 {2 1 {u_port_w7.*}}
}

# walkers fed by the hub's side A line and command copies; the rest take side B
set side_a_walkers {0 1 2}

# The result FIFO, with the flops that answer res_ready, stands at the west
# pins at the end of channel A.
set west_groups {channel_a0}

# The command input stage, with the flops that answer cmd_valid, stands in the
# west margin beside W6, and its link to the queue in the hub crosses row 2
# on M6 rather than running along channel B, whose hub end is full with the
# wires of W3 and W4.
set command_group {u_dispatch.u_input.* u_dispatch.held* u_dispatch.cmd_ready* u_dispatch.credits*}
set command_row 2

set hub_patterns {
  u_dispatch.* u_merge.* u_arbiter.* u_router.* u_regs.* u_ahb.* u_reset.*
  u_line_copy_* u_command_copy_*
}

# numbered gates join the group of most of their neighbours on nets this small
set group_vote_net_limit 24
set group_vote_passes 40

# pins
set pin_length 0.4
set pin_tracks 2
set notch_pin_gap 0.2
set notch_corner_keepout 1.0
set r_pin_layers {M5 M7}
set ar_pin_layers {M4 M6}
set west_pin_layers {M4 M6}
set south_pin_layers {M5 M7}
set command_pins {cmd_*}
set result_pins {res_*}
set ahb_pins {ahb_*}
set test_pins {clk hclk rst_n hrst_n scan_en scan_in* scan_out*}
set west_span 30.0
set command_span 96.0
set ahb_span 40.0
set test_span 12.0

# taps
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# grid
set rail_width 0.018
set strap_layer M3
set strap_width 0.162
set strap_spacing 0.144
set strap_pitch 5.4
set mesh_layers {M8 M9}
set mesh_width 2.0
set mesh_spacing 1.0
set top_mesh_width 2.0
set top_mesh_pitch 12.5
set walker_supply_layer M5

# Sign-off reads M8 and M9 at 0.4 ohm a square and the deck allows them 2 um
# at most, so the mesh has many straps rather than wide ones. Besides the
# group across each walker's middle and the channel pairs, M8 pairs cross
# the walkers at these distances from the middle (the mirrored pair below).
set walker_pair_distances {18 34 50}
set group_gap 1.2

# Bumps: each rail every 50 um both ways. Each pad (16 um across) sits
# midway between two M9 straps of its net, so it feeds both. VSS bumps sit
# 18.75 um east of VDD ones and 25 um north, which keeps the pads 31 um apart.
set edge_strap_clearance 0.1
set mesh_offset 3.0
set bump_first_x 9.25
set bump_pitch 50.0
set bump_first_y 25.0
set bump_vss_offset {18.75 25.0}
set bump_pad 16.0
set bump_points 9

# drop analysis: M8 and M9 at the extraction rules' resistance, the walkers at
# their sign-off power or this estimate, inputs at this activity
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3
set walker_signoff_report build/signoff/rse_walker/report.json
set walker_power_mw 30.42
set input_activity 0.1

# Via cut pitches that the DRC deck needs in the stacks (V6) and on V8. Stacks
# under the M8 straps keep to five rows of cuts from M3 and seven from the
# walkers' M5 pins, so that their M4 and M6 pads stay within those layers'
# widest shapes across the track (0.48 and 0.64 um); full stacks broke
# M4.W.2 and M6.W.2 at sign-off.
set stack_cut_pitch 0.078
set stack_rows 5
set walker_stack_rows 7
set mesh_cut_pitch 0.114

# clock trees, with the walkers as sinks of clk
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root BUFx12_ASAP7_75t_L
set clock_skew_max 25
set clock_slew_max 45
set scan_gate AND2x2_ASAP7_75t_R
# Flat timing read each walker's port flops about 20 ps earlier than the
# estimate from its view, so delay buffers go before its clk pin until its
# channel flops are at most 3 ps late by that estimate.
set walker_delay_buffer BUFx4_ASAP7_75t_L
set walker_delay_min_gap -3
set walker_delay_rounds 6
# A port bank's clock gate captures its walker's valid strobe: the tree may
# put it at most this far ahead of the walker's port flops, by the estimate
# at placement; flat timing's limit is 100 ps on the routed parasitics.
set gate_delay_max_gap 65
set scan_enable_fanout_max 64

# repair after the tree
set hold_margin 10
set hold_buffer_percent 40

# ECO on the routed database
set eco_setup_margin 15
set eco_trim_setup_margin 25
set eco_trim_hold_keep 15
set hold_buffer_delay_max 17
set eco_hold_margin 4
set eco_buffer_percent 5

# routing
set min_routing_layer M2
set max_routing_layer M7
set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
set congestion_iterations 200
set overflow_max 50

# scan: each clock's chains as first scan_in bit and count
set scan_enable scan_en
set scan_clock_chains {
  clk  {32 15}
  hclk {47 1}
}
set scan_chain_max 2000
set scan_in_port scan_in
set scan_out_port scan_out
set sync_first_stage_patterns {*stage1*}
set scan_inverter INVx2_ASAP7_75t_L

# placement
set place_density 0.55
set port_buffer BUFx2_ASAP7_75t_L
set max_displacement 20
set setup_margin 0
set slvt_share_max 0.32
