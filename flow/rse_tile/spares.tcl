# rse_tile spare cells: sets along the middle of channels A, B and C and of the hub band

# Each line carries sets at about its pitch (um), at equal steps with half a
# step left free at each end. The channels are 5 to 36% full and hold mostly
# the port banks, so they take a set every 45 um. The hub holds most of the
# top's logic at about 59%, so it takes one every 30 um. Channel C stops at
# the hub band, whose own line turns the corner of the notch.
set spare_lines {
  channel_a 45
  channel_b 45
  channel_c 45
  hub       30
}

# Points of a line: channel_a to channel_c run west to east along the middle
# of their gap, and the hub runs from the east core edge west along the
# middle of the band under the notch, then north along the band beside it.
proc spare_line_path {name} {
  global row_y walker_height gaps_y core_inset die_x die_y hub_x hub_y notch_x notch_y
  set east [expr {$die_x - $core_inset}]
  switch $name {
    channel_a - channel_b - channel_c {
      set row [lsearch {channel_a channel_b channel_c} $name]
      set y [expr {[lindex $row_y $row] + $walker_height + [lindex $gaps_y [expr {$row + 1}]] / 2.0}]
      set end [expr {$name eq "channel_c" ? $hub_x : $east}]
      return [list [list $core_inset $y] [list $end $y]]
    }
    hub {
      set x [expr {($hub_x + $notch_x) / 2.0}]
      set y [expr {($hub_y + $notch_y) / 2.0}]
      return [list [list $east $y] [list $x $y] [list $x [expr {$die_y - $core_inset}]]]
    }
  }
  flow_fail "spares: no line $name"
}

proc spare_path_length {path} {
  set length 0.0
  foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
    set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  return $length
}

# the point at a distance along a path of straight runs
proc spare_path_point {path distance} {
  foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set run [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance <= $run} {
      set share [expr {$distance / $run}]
      return [list [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]
    }
    set distance [expr {$distance - $run}]
  }
  return [lindex $path end]
}

proc spare_tile_points {} {
  set points {}
  foreach {name pitch} $::spare_lines {
    set path [spare_line_path $name]
    set length [spare_path_length $path]
    set count [expr {max(1, round($length / $pitch))}]
    for {set index 0} {$index < $count} {incr index} {
      lappend points [spare_path_point $path [expr {($index + 0.5) * $length / $count}]]
    }
    puts [format "spares: %-9s %7.1f um, %2d sets %.1f um apart" $name $length $count [expr {$length / $count}]]
  }
  return $points
}
