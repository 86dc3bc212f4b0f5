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

# M8 pairs repeat with the walker rows, each row the same. Sign-off draws a
# walker's current at the middle of each of its M5 supply pins, so a group of
# four straps (VDD, VSS, VDD, VSS) lies across each walker's middle, which
# brings a strap of either rail within 1.6 um of it. A group is one stripe of
# two pairs, since the grid builder dropped a strap that stood this close to
# a pair of another stripe. Further pairs cross the walkers. Offsets count
# from the core's corner to the first strap's middle.
set pair [expr {2 * $mesh_width + $mesh_spacing}]
set step [expr {$mesh_width + $mesh_spacing}]
set m8_pairs {}
set m8_groups {}
for {set row 0} {$row < 3} {incr row} {
  set middle [expr {[lindex $row_y $row] + $walker_height / 2.0}]
  lappend m8_groups [expr {$middle - $step - $group_gap / 2.0 - $mesh_width / 2.0}]
  foreach distance $walker_pair_distances {
    lappend m8_pairs [expr {$middle + $distance}] POWER [expr {$middle - $distance - $step}] GROUND
  }
}

# Each channel (A, B and C) gets exactly one pair at its middle, with stacks
# to every M3 strap below it. Release 1.0's grid builder laid a pair of its
# own in every 12 um channel whose stacks closed the middle of channel B, and
# two pairs of 2 um do not fit 11.88 um beside the 1 um that M8.S.8 asks.
set channel_pairs {}
for {set row 0} {$row < 3} {incr row} {
  set bottom [expr {[lindex $row_y $row] + $walker_height}]
  set channel_middle [expr {$bottom + [lindex $gaps_y [expr {$row + 1}]] / 2.0}]
  lappend channel_pairs [expr {$channel_middle - $step / 2.0}]
}

# M9 straps alternate VDD and VSS every half pitch, each bump pad between
# two straps of its net. Offsets count from the core's corner to a strap's
# middle.
set vertical_offset [expr {$mesh_offset - $core_x}]
set vertical_spacing [expr {$top_mesh_pitch / 2.0 - $top_mesh_width}]

# rails, narrow M3 straps for the rows of the channels and the hub, and the mesh
define_pdn_grid -name core -voltage_domains CORE -pins $vertical_layer -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset [expr {$strap_pitch / 2.0}]

# The rows along the die's south edge lie under no pair of the pattern, and
# the grid builder would lay narrow pairs of its own there, 0.52 um apart,
# which breaks M8.S.8 (1 um beside any edge of 1 um or more). The south
# margin gets a pair of its own instead.
set band [expr {[lindex $gaps_y 0] - $core_y}]
set edge_width [flow_snap [expr {($band - $mesh_spacing) / 2.0 - $edge_strap_clearance}] 0.002]
foreach first $m8_groups {
  add_pdn_stripe -grid core -layer $horizontal_layer -width $mesh_width -spacing $mesh_spacing \
    -pitch [expr {$pair + $group_gap}] -offset [expr {$first - $core_y}] -number_of_straps 2 -starts_with POWER
}
foreach {first net} $m8_pairs {
  add_pdn_stripe -grid core -layer $horizontal_layer -width $mesh_width -spacing $mesh_spacing \
    -pitch $die_y -offset [expr {$first - $core_y}] -number_of_straps 1 -starts_with $net
}
foreach first $channel_pairs {
  add_pdn_stripe -grid core -layer $horizontal_layer -width $mesh_width -spacing $mesh_spacing \
    -pitch $die_y -offset [expr {$first - $core_y}] -number_of_straps 1 -starts_with POWER
}
set offset [expr {($band - 2 * $edge_width - $mesh_spacing) / 2.0}]
add_pdn_stripe -grid core -layer $horizontal_layer -width $edge_width -spacing $mesh_spacing \
  -pitch $die_y -offset $offset -number_of_straps 1 -starts_with POWER
add_pdn_stripe -grid core -layer $vertical_layer -width $top_mesh_width -spacing $vertical_spacing \
  -pitch $top_mesh_pitch -offset $vertical_offset -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $strap_layer]
add_pdn_connect -grid core -layers [list $strap_layer $horizontal_layer] -cut_pitch $stack_cut_pitch \
  -max_rows $stack_rows
add_pdn_connect -grid core -layers $mesh_layers -cut_pitch $mesh_cut_pitch

# walkers: their M5 straps meet the M8 pairs through stacks
define_pdn_grid -name walkers -voltage_domains CORE -macro -cells $walker_master
add_pdn_connect -grid walkers -layers [list $walker_supply_layer $horizontal_layer] -cut_pitch $stack_cut_pitch \
  -max_rows $walker_stack_rows

pdngen
