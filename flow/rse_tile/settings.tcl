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
  channel_a0 {0 0 {u_port_w0.* u_merge.g_entry* u_merge.u_stage.* u_merge.head*
    u_merge.tail* u_merge.stored* u_merge.credit_back* u_merge.taken_*}}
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
# wires of W3 and W4. The held flag, cmd_valid's one valid flop, joins the
# stage: it now picks between two live bits that the hub looked up into flops
# a cycle ahead, so it drives no lookup across the tile (in release 1.3 that
# lookup ran 540 um out and back along channel C, runs R4, X4 and E1).
set command_group {u_dispatch.u_input.* u_dispatch.cmd_ready* u_dispatch.held u_dispatch.held$* u_dispatch.credits*}
set command_row 2
# gates within this many levels of these inputs go with their stage
set port_cone_groups {command_input {cmd_valid}}
set port_cone_depth 3

set hub_patterns {
  u_dispatch.* u_merge.* u_arbiter.* u_router.* u_regs.* u_ahb.* u_reset.*
  u_line_copy_* u_command_copy_*
}

# the hub's west end and V2 beside it, from the hub's corner, and their highest cell density
set hub_exit_boxes {{0 0 60 25} {-11.88 -11.88 0 60}}
set hub_exit_density 60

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

# The west and south pins stand where release 1.3's layout put them, row for row from its pin file, so that
# no later layout moves them. The spans above still bound them in the floorplan check.
set pin_file handoff/rse_tile_pins.csv
set pin_file_edges {west south}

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

# clock trunk: node, driving node, anchor {x y} and cell. The feed runs west
# along the south margin and up V1 to the balance point at channel B, clear
# of the crossing of V2 and channel B, which the hub's wires fill. The three
# branches go back down V1 to channel A (W0 to W2, results), east along
# channel B to between W4 and W5, and up V1 beside row 2 (W3, W6, W7,
# commands); the hub has a driver of its own at the balance point.
set trunk_cell BUFx16f_ASAP7_75t_L
set trunk_nodes [list \
  root    ""     {v2 south}   $trunk_cell \
  feed_1  root   {v1 south}   $trunk_cell \
  feed_2  feed_1 {v1 a}       $trunk_cell \
  bal_a   feed_2 {v1 b}       $trunk_cell \
  bal_h   feed_2 {v1 b}       $trunk_cell \
  bal_c   feed_2 {v1 b}       $trunk_cell \
  bal_hub feed_2 {v1 b}       $trunk_cell \
  a_w0    bal_a  {v1 a}       $trunk_cell \
  a_w1    bal_a  {v1 a}       $trunk_cell \
  a_w2    bal_a  {v1 a}       $trunk_cell \
  a_res   bal_a  {v1 a}       $trunk_cell \
  h_w4    bal_h  {bmid b}     $trunk_cell \
  h_w5    bal_h  {bmid b}     $trunk_cell \
  c_w3    bal_c  {v1 row2}    $trunk_cell \
  c_w6    bal_c  {v1 row2}    $trunk_cell \
  c_w7    bal_c  {v1 row2}    $trunk_cell \
  c_cmd   bal_c  {v1 row2}    $trunk_cell]

# taps: name, driving node, anchor, cell
set trunk_tap_cell BUFx12f_ASAP7_75t_L
set trunk_taps [list \
  w0  a_w0  {walker:u_walker_0 walker:u_walker_0} $trunk_tap_cell \
  w1  a_w1  {walker:u_walker_1 walker:u_walker_1} $trunk_tap_cell \
  w2  a_w2  {walker:u_walker_2 walker:u_walker_2} $trunk_tap_cell \
  res a_res {res a}                               $trunk_tap_cell \
  w4  h_w4  {walker:u_walker_4 walker:u_walker_4} $trunk_tap_cell \
  w5  h_w5  {walker:u_walker_5 walker:u_walker_5} $trunk_tap_cell \
  hub bal_hub {hub hub}                           $trunk_tap_cell \
  w3  c_w3  {walker:u_walker_3 walker:u_walker_3} $trunk_tap_cell \
  w6  c_w6  {walker:u_walker_6 walker:u_walker_6} $trunk_tap_cell \
  w7  c_w7  {walker:u_walker_7 walker:u_walker_7} $trunk_tap_cell \
  cmd c_cmd {west row2}                           $trunk_tap_cell]

# cells of one anchor stand two abreast, in rows
set trunk_site_pitch 1.35
set trunk_site_margin 0.27
set trunk_site_columns 2
# V1 beside a walker row has room for one column between its end caps
set trunk_narrow_sites {{v1 row2} 1}

# Levels whose wires are matched in length, within trunk_match_um. The
# nearest taps take detours on M6 and M7. The hub's tree is the deepest, so
# its tap has no branch or tap stage: its driver stands at the balance point.
set trunk_levels {
  branch {bal_a bal_h bal_c}
  tap    {a_w0 a_w1 a_w2 a_res h_w4 h_w5 c_w3 c_w6 c_w7 c_cmd}
}
set trunk_match_um 1

# straight runs of the feed and the branches, each on a band of its layer
# that the grid leaves free
set trunk_runs {
  feed_south {v2 south} {v1 south} M6
  feed_v1    {v1 south} {v1 b}     M7
  branch_h   {v1 b}     {bmid b}   M6
  branch_c   {v1 b}     {v1 row2}  M7
}
set trunk_corridor_width 1.2
set trunk_layers M6-M7
set trunk_ndr trunk_double

# register groups by instance pattern, first match wins, and the tap of each
set clock_groups {
  bank_w0 {u_port_w0.*}  bank_w1 {u_port_w1.*}  bank_w2 {u_port_w2.*}  bank_w3 {u_port_w3.*}
  bank_w4 {u_port_w4.*}  bank_w5 {u_port_w5.*}  bank_w6 {u_port_w6.*}  bank_w7 {u_port_w7.*}
  walker_w0 {u_walker_0} walker_w1 {u_walker_1} walker_w2 {u_walker_2} walker_w3 {u_walker_3}
  walker_w4 {u_walker_4} walker_w5 {u_walker_5} walker_w6 {u_walker_6} walker_w7 {u_walker_7}
  command {u_dispatch.u_input.* u_dispatch.cmd_ready* u_dispatch.held u_dispatch.held$* u_dispatch.credits*}
  result {u_merge.g_entry* u_merge.u_stage.* u_merge.head* u_merge.tail* u_merge.stored*
    u_merge.credit_back* u_merge.taken_*}
  link {u_command_copy_a.* u_command_copy_b.* u_merge.u_merged.*}
  hub {*}
}
set clock_group_taps {
  bank_w0 w0 bank_w1 w1 bank_w2 w2 bank_w3 w3 bank_w4 w4 bank_w5 w5 bank_w6 w6 bank_w7 w7
  walker_w0 w0 walker_w1 w1 walker_w2 w2 walker_w3 w3 walker_w4 w4 walker_w5 w5 walker_w6 w6 walker_w7 w7
  command cmd result res link hub hub hub
}

# Designed offset (ps) of each group's mean arrival from the mean of all
# groups, read by flat timing. A group not named here is designed at that
# mean. The command stage sits 20 ps early, as port_stage_taps builds it.
set clock_group_offsets {
  command -20
}

# Taps without a walker get padding buffers up to the walkers' insertion
# delay; the port stages' taps up to the mean arrival of the top's registers,
# each with its offset (ps). Sign-off's clocks check holds the registers on
# port paths within 5% of the period (50 ps) of that mean; the command
# stage stays 20 ps before it, since flat timing counts its inputs' hold from
# an earlier reference (closing run 2: 94.5 ps from the mean at the walkers'
# depth; run E12: at the mean, 799 ECO input buffers).
set port_stage_taps {cmd -20 res 0}
set trunk_pad_cell BUFx4_ASAP7_75t_L
set trunk_pads_first {hub 0 cmd 0 res 0}
set trunk_pad_delay_ps 24
set trunk_pad_rounds 5
# the banks' gates, which capture their walkers' valid strobes
set trunk_straddle_gates {u_port_w*.u_res_bank.* u_port_w*.u_rq_bank.*}
# load of a local tree at its tap, for the trunk built alone
set trunk_alone_load_ff 20
set trunk_alone_period 1000

# local trees under the taps
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root BUFx12_ASAP7_75t_L
set clock_skew_max 25
set clock_slew_max 45
set scan_gate AND2x2_ASAP7_75t_R
set scan_enable_fanout_max 64

# repair after the tree
set hold_margin 10
set hold_buffer_percent 40
# extra hold (ps) on the data inputs at the tree stage, for flat timing's
# reference, by port list. The command inputs' hold buffers are kept as the
# tree stage sized them (run E13: the route stage's repair resized them and
# 64 ps of hold went at FF), so their extra aims at about 30 ps of flat hold
# at FF with the stage 20 ps before the mean.
set input_hold_extra {
  {cmd_lower* cmd_upper* cmd_root* cmd_limit* cmd_valid} 45
  {axi_arready axi_rvalid axi_rdata* axi_rid* axi_rresp* axi_rlast res_ready} 30
}
set input_hold_kept {cmd_lower* cmd_upper* cmd_root* cmd_limit* cmd_valid}

# ECO on the routed database
set eco_setup_margin 15
set eco_trim_setup_margin 60
# Sign-off reads the top's hold at FF within 1 ps of the ECO's own timer, and
# the trim counts each buffer's own fast delay, so it keeps 4 ps: at 15 the
# command inputs kept five hold buffers each and missed setup at SS by 4.7 ps
# in sign-off (closing run B), at 10 by 1.3 ps (closing run C).
set eco_trim_hold_keep 4
# The clk ports whose checks the ECO tightens for flat timing, and how many
# of each direction measure the offsets between flat timing and the top
set eco_flat_port_patterns {cmd_* axi_* res_*}
set eco_flat_offset_ports 24
# the input budgets of the tile's limits (ps)
set eco_input_budgets {cmd_* 610 axi_* 390 res_ready 555}
# hold slack (ps) at FF that the outputs keep, in the view that covers flat
# timing
set eco_output_hold_ports {axi_*}
set eco_output_hold_min 12
set eco_output_hold_buffer BUFx2_ASAP7_75t_R
set eco_output_hold_step 12
set eco_result_hold_ports {res_*}
set eco_result_hold_min 12
# the output budgets of the tile's limits (ps), and the flat setup slack kept
set eco_output_budgets {res_* 555 cmd_ready 610 axi_* 390}
set eco_flat_setup_min 10
set eco_slew_margin_pct 20
set eco_slew_rounds 6
# setup slack (ps) at SS that the ECO's last rounds keep
set eco_round_setup_min 10
set eco_route_attempts 3
# farthest that a constant output's buffer may stand from its pin (um)
set eco_constant_output_distance 20
# most that a bank's gate may lead its walker's port flops at SS (ps): flat
# timing's limit of 100 ps on every walker pin, less a margin for the ECO's
# estimate of the port flops (trial T3: W7's 1.8 ps below flat timing's)
set eco_gate_lead_max 85
# port stages (register group and tap) that the ECO pads towards the top's
# mean, and how far from it (ps, SS) their registers may stand: sign-off's
# 50 ps, less a margin for the flow's extraction
set eco_port_stages {command cmd result res}
set eco_port_stage_offset_max 30
set eco_input_hold_ports {cmd_* axi_* res_ready}
set eco_input_hold_min 8
set eco_input_hold_slow_step 25
set eco_input_hold_setup_margin 40
set eco_hold_margin 4
set eco_buffer_percent 5

# routing
set min_routing_layer M2
set max_routing_layer M7
set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
set congestion_iterations 200
# At 1.0 ns the repairs leave the corners of V2 with channels A and B fuller
# than in release 1.3, and the detailed route stopped with 8,595 violations
# after seven iterations when it was left to judge its own progress (run T8).
set detail_route_seconds 1800
set overflow_max 50
# Repair's buffers leave a gcell or two two tracks over at the walkers' pin
# edges (runs T3 and T4); detailed routing must still end clean.
set overflow_tracks_max 2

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
# A chain's first and last flops are on port paths, which sign-off holds
# within 5% of the period of the mean arrival. The walkers' port stages stand
# at the walkers' depth, up to 67 ps after it (closing run C: chains 32, 34
# and 35 began or ended in the request banks of W0 and W6), so no chain
# begins or ends there.
set scan_end_avoid {u_port_w*}
set scan_inverter INVx2_ASAP7_75t_L

# placement
set place_density 0.55
set port_buffer BUFx2_ASAP7_75t_L
set max_displacement 20
set setup_margin 0
set slvt_share_max 0.32
