# rse_tile power grid for placement

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

lassign $mesh_layers horizontal_layer vertical_layer

# The horizontal straps and their stacks down to M3 would cut the horizontal
# tracks of channels A and B, so their offset moves up until every pair of
# straps clears both channels.
set pair [expr {2 * $mesh_width + $mesh_spacing}]
set channels {}
foreach row {0 1} {
  set low [expr {$margin_y + $row * $pitch_y + $walker_height}]
  lappend channels [list $low [expr {$low + $channel_y}]]
}
set mesh_offset_used $mesh_offset
while {$mesh_offset_used < $mesh_offset + $mesh_pitch} {
  set clear 1
  for {set low $mesh_offset_used} {$low < $die_y} {set low [expr {$low + $mesh_pitch}]} {
    foreach channel $channels {
      lassign $channel bottom top
      if {$low < $top && $low + $pair > $bottom} {
        set clear 0
      }
    }
  }
  if {$clear} {
    break
  }
  set mesh_offset_used [expr {$mesh_offset_used + $row_height}]
}
flow_require {$clear} "no mesh offset clears channels A and B"
puts [format "floorplan: mesh straps from %.2f um" $mesh_offset_used]

# Rails, narrow M3 straps that reach the short rows of the vertical channels,
# and the mesh. The mesh is only as dense as placement needs; its pitch and
# widths follow the bump sites once the drop analysis runs.
define_pdn_grid -name core -voltage_domains CORE -pins $vertical_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset [expr {$strap_pitch / 2.0}]
add_pdn_stripe -grid core -layer $horizontal_layer -width $mesh_width -spacing $mesh_spacing \
  -pitch $mesh_pitch -offset $mesh_offset_used
add_pdn_stripe -grid core -layer $vertical_layer -width $mesh_width -spacing $mesh_spacing \
  -pitch $mesh_pitch -offset $mesh_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $strap_layer]
add_pdn_connect -grid core -layers [list $strap_layer $horizontal_layer]
add_pdn_connect -grid core -layers $mesh_layers

# walkers: their M5 straps meet the horizontal mesh layer through stacks
define_pdn_grid -name walkers -voltage_domains CORE -macro -cells $walker_master
add_pdn_connect -grid walkers -layers [list $walker_supply_layer $horizontal_layer]

pdngen
