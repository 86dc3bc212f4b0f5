# rse_tile power grid

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

lassign $mesh_layers horizontal_layer vertical_layer
set core [[flow_block] getCoreArea]
set core_x [flow_um [$core xMin]]
set core_y [flow_um [$core yMin]]

# M8 pairs repeat with the walker rows: one pair in the middle of each of
# channels A and B, the rest over the walkers. The grid builder would lay a
# pair of its own in every channel anyway to reach the channel's M3 straps.
# Its stacks cut the horizontal tracks under it, which 12 um channels could
# not spare (global routing overflowed by 29,000 tracks in channel B).
set pair [expr {2 * $mesh_width + $mesh_spacing}]
set horizontal_pitch [expr {$pitch_y / $horizontal_pairs_per_slot}]
set channel_a_middle [expr {$margin_y + $walker_height + $channel_y / 2.0}]
set first_middle [expr {$channel_a_middle - $pair / 2.0 + $mesh_width / 2.0}]
set horizontal_offset [expr {fmod($first_middle - $core_y, $horizontal_pitch)}]
puts [format "floorplan: %s pairs every %.3f um, first VDD strap at %.3f" $horizontal_layer \
  $horizontal_pitch [expr {$core_y + $horizontal_offset}]]

# M9 straps run under the bumps, VSS half a pitch after VDD, and every
# second strap of a rail has bumps. Offsets count from the core's corner to
# a strap's middle.
set vertical_offset [expr {$mesh_offset - $core_x}]
set vertical_spacing [expr {$top_mesh_pitch / 2.0 - $top_mesh_width}]

# rails, narrow M3 straps for the rows of the channels and the hub, and the mesh
define_pdn_grid -name core -voltage_domains CORE -pins $vertical_layer -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset [expr {$strap_pitch / 2.0}]
add_pdn_stripe -grid core -layer $horizontal_layer -width $mesh_width -spacing $mesh_spacing \
  -pitch $horizontal_pitch -offset $horizontal_offset -starts_with POWER
add_pdn_stripe -grid core -layer $vertical_layer -width $top_mesh_width -spacing $vertical_spacing \
  -pitch $top_mesh_pitch -offset $vertical_offset -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $strap_layer]
add_pdn_connect -grid core -layers [list $strap_layer $horizontal_layer] -cut_pitch $stack_cut_pitch
add_pdn_connect -grid core -layers $mesh_layers -cut_pitch $mesh_cut_pitch

# walkers: their M5 straps meet the M8 pairs through stacks
define_pdn_grid -name walkers -voltage_domains CORE -macro -cells $walker_master
add_pdn_connect -grid walkers -layers [list $walker_supply_layer $horizontal_layer] -cut_pitch $stack_cut_pitch

pdngen
