# rse_walker floorplan: die, SRAM columns, north pins, taps, power grid, scan flops

set lib_dir [file dirname [file normalize [info script]]]/../lib
source $lib_dir/flow.tcl
source $lib_dir/pins.tcl
source $lib_dir/scan.tcl
source $lib_dir/reports.tcl
source $lib_dir/pdn.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/spares.tcl

set report_dir [flow_env REPORT_DIR]
set_thread_count [flow_env THREADS]

flow_read_kit
read_verilog [flow_env NETLIST]
link_design [flow_env DESIGN]
flow_dont_use
flow_timing
flow_check_constraints $report_dir/floorplan_constraints.txt

# areas from the netlist
set db [ord::get_db]
set cell_area 0.0
set scan_growth 0.0
set macro_area 0.0
foreach inst [[flow_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[flow_um [$master getWidth]] * [flow_um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set twin_master [$db findMaster $twin]
    set twin_area [expr {[flow_um [$twin_master getWidth]] * [flow_um [$twin_master getHeight]]}]
    set scan_growth [expr {$scan_growth + $twin_area - $area}]
  }
}
puts [format "floorplan: cells %.1f um2, scan growth %.1f um2, macros %.1f um2" \
  $cell_area $scan_growth $macro_area]

# macros by role
proc find_macro {master pattern} {
  set found {}
  foreach inst [flow_insts_of $master] {
    if {[string match $pattern [string map {\\ ""} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    flow_fail "floorplan: [llength $found] instances of $master match $pattern"
  }
  return [lindex $found 0]
}

proc column_height {entries} {
  global macro_gap
  set height 0.0
  foreach entry $entries {
    lassign $entry role master pattern
    set inst [find_macro $master $pattern]
    set height [expr {$height + [flow_um [[$inst getMaster] getHeight]] + $macro_gap}]
  }
  return $height
}

set column [expr {max([column_height $east_macros], [column_height $west_macros])}]

# Sizes the core for the target utilization: the scan swap is counted with
# the cells, and the taps as the trial floorplan measured them per um2.
proc core_size {area} {
  global aspect_ratio column north_band_min site_width row_height
  set height [expr {sqrt($area * $aspect_ratio)}]
  set height [expr {max($height, $column + $north_band_min)}]
  set width [expr {$area / $height}]
  return [list [flow_snap_up $width $site_width] [flow_snap_up $height $row_height]]
}

# Builds die, rows, macro columns and taps for a core of the given size.
proc build_floorplan {width height} {
  global core_margin site east_macros west_macros east_orientation west_orientation
  global macro_grid macro_gap macro_halo_x macro_halo_y tap_cell tap_distance

  foreach inst [[flow_block] getInsts] {
    if {[[$inst getMaster] getName] eq $tap_cell} {
      odb::dbInst_destroy $inst
    }
  }

  set die_width [expr {$width + 2 * $core_margin}]
  set die_height [expr {$height + 2 * $core_margin}]
  initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $width}] [expr {$core_margin + $height}]]
  source [flow_env PLATFORM_DIR]/openRoad/make_tracks.tcl

  # The line buffer and the key store feed the 256-bit compares of the
  # pipeline, so they stand on the east side with their pins facing west into
  # the logic, and the parent stacks stand on the west side, mirrored to face
  # east. Both columns start at the south edge, which leaves a band of rows
  # under the north edge for the port registers.
  set core_east [expr {$core_margin + $width}]
  foreach {entries side orientation} [list $east_macros east $east_orientation $west_macros west $west_orientation] {
    set y [flow_snap_up $core_margin $macro_grid]
    foreach entry $entries {
      lassign $entry role master pattern
      set inst [find_macro $master $pattern]
      set macro_width [flow_um [[$inst getMaster] getWidth]]
      set macro_height [flow_um [[$inst getMaster] getHeight]]
      if {$side eq "east"} {
        set x [expr {$core_east - $macro_width}]
      } else {
        set x $core_margin
      }
      $inst setPlacementStatus PLACED
      place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
      $inst setPlacementStatus FIRM
      puts [format "floorplan: %-12s %-28s at %.3f %.3f %s" $role [$inst getName] $x $y $orientation]
      set y [flow_snap_up [expr {$y + $macro_height + $macro_gap}] $macro_grid]
    }
  }

  # The columns are flush with the core edge, so the rows' halo across x lies
  # only on the pin side, where it leaves the router a channel to the pins.
  tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y
}

# trial without taps, then the final size with the taps that it needed
lassign [core_size [expr {($cell_area + $scan_growth + $macro_area) / $core_utilization}]] width height
build_floorplan $width $height
set trial [flow_area_figures]
set tap_density [expr {[dict get $trial tap_area] / [dict get $trial core_area]}]
set needed [expr {($cell_area + $scan_growth + $macro_area) / ($core_utilization - $tap_density)}]
lassign [core_size $needed] width height
if {[info exists die_frozen]} {
  puts [format "floorplan: sized core %.3f x %.3f um, kept at the frozen die %s um" $width $height $die_frozen]
  lassign $die_frozen frozen_width frozen_height
  set width [expr {$frozen_width - 2 * $core_margin}]
  set height [expr {$frozen_height - 2 * $core_margin}]
}
build_floorplan $width $height
puts [format "floorplan: core %.3f x %.3f um, taps %.2f%% of the core" $width $height [expr {100 * $tap_density}]]

# pins: groups in order along the north edge, the centre group on the die's middle
set groups {}
set placed {}
foreach prefix $pin_groups {
  set ports [flow_ports_with_prefix $prefix]
  if {[llength $ports] == 0} {
    flow_fail "floorplan: no port starts with $prefix"
  }
  lappend groups $prefix $ports
  set placed [concat $placed $ports]
}
set all_ports [flow_ports_with_prefix ""]
if {[llength $placed] != [llength $all_ports]} {
  flow_fail "floorplan: [expr {[llength $all_ports] - [llength $placed]}] ports are in no pin group"
}

set widths {}
foreach {prefix ports} $groups {
  dict set widths $prefix [flow_pin_run_width [llength $ports] $pin_layer $pin_pitch_tracks]
}
set die_width [flow_um [[[flow_block] getDieArea] dx]]
set before 0.0
foreach {prefix ports} $groups {
  if {$prefix eq $pin_centre_group} {
    break
  }
  set before [expr {$before + [dict get $widths $prefix] + $pin_group_gap}]
}
set x [expr {$die_width / 2.0 - [dict get $widths $pin_centre_group] / 2.0 - $before}]
if {$x < $core_margin} {
  flow_fail "floorplan: the pin groups need more than the north edge"
}
foreach {prefix ports} $groups {
  set x [flow_place_pin_run $ports top $pin_layer $x $pin_pitch_tracks $pin_length]
  set x [expr {$x + $pin_group_gap}]
}
flow_require {$x < $die_width - $core_margin} "floorplan: the pin groups run past the north edge"

# power grid: M1 and M2 rails, M5 straps that are also the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $strap_layer] -max_columns $strap_via_columns

# SRAM supplies are M4 bars across the macro: the core's straps pass over and join them.
define_pdn_grid -name sram -macro -default -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y] \
  -voltage_domains CORE
add_pdn_connect -grid sram -layers [list M4 $strap_layer]
pdngen
pdn_trim_macro_pads M4

# scan flops in place of the plain ones, same names
scan_swap $scan_enable

# spare sets, fixed, their flops on the clock
spare_place_sets [spare_walker_points] clk
spare_report
global_connect

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $report_dir/floorplan_grid_$net.rpt
}

set figures [flow_area_figures]
flow_write_summary $report_dir/floorplan_summary.txt $figures
puts [format "floorplan: utilization %.2f%% with scan flops, die %.3f x %.3f um" \
  [expr {100 * [dict get $figures utilization]}] [dict get $figures die_width] [dict get $figures die_height]]

flow_save_stage floorplan
