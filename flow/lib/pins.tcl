# Port groups and pins placed in order along one edge of the die

# Port names that start with prefix, bus bits in ascending order
proc flow_ports_with_prefix {prefix} {
  set keyed {}
  foreach bterm [[flow_block] getBTerms] {
    set name [$bterm getName]
    if {$prefix ne "" && [string first $prefix $name] != 0} {
      continue
    }
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
      lappend keyed [list $base $bit $name]
    } else {
      lappend keyed [list $name -1 $name]
    }
  }
  set names {}
  foreach entry [lsort -index 0 [lsort -integer -index 1 $keyed]] {
    lappend names [lindex $entry 2]
  }
  return $names
}

# Origin and pitch of a layer's tracks, from the die origin
proc flow_layer_track {layer_name} {
  set block [flow_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "VERTICAL"} {
    set pattern [$grid getGridPatternX 0]
  } else {
    set pattern [$grid getGridPatternY 0]
  }
  lassign $pattern origin count step
  return [list [flow_um $origin] [flow_um $step]]
}

# Width that a run of ports takes on the layer's tracks
proc flow_pin_run_width {count layer pitch_tracks} {
  lassign [flow_layer_track $layer] origin step
  return [expr {$count * $pitch_tracks * $step}]
}

# Places ports in order on the tracks of layer along one die edge (top,
# bottom, left or right), one every pitch_tracks tracks from start, and
# returns the position after the run.
proc flow_place_pin_run {ports edge layer start pitch_tracks length} {
  lassign [flow_layer_track $layer] origin step
  set width [flow_um [[[[ord::get_db] getTech] findLayer $layer] getWidth]]
  set die [[flow_block] getDieArea]
  switch $edge {
    top    { set across [expr {[flow_um [$die yMax]] - $length / 2.0}] }
    bottom { set across [expr {[flow_um [$die yMin]] + $length / 2.0}] }
    right  { set across [expr {[flow_um [$die xMax]] - $length / 2.0}] }
    left   { set across [expr {[flow_um [$die xMin]] + $length / 2.0}] }
    default { flow_fail "pins: no edge $edge" }
  }

  set track [expr {int(ceil(($start - $origin) / $step - 1e-9))}]
  foreach port $ports {
    set along [expr {$origin + $track * $step}]
    if {$edge in {top bottom}} {
      place_pin -pin_name $port -layer $layer -location [list $along $across] -pin_size [list $width $length]
    } else {
      place_pin -pin_name $port -layer $layer -location [list $across $along] -pin_size [list $length $width]
    }
    incr track $pitch_tracks
  }
  return [expr {$origin + $track * $step}]
}
