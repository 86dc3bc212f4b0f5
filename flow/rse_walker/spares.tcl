# rse_walker spare cells: a grid of sets over the logic, clear of the SRAM columns

# Rows of sets stand at equal steps up the core. Each row's widest free
# stretch at that height (between the SRAM keep-outs, or the whole north band)
# is cut into equal parts with a set in the middle of each.
set spare_rows 4
set spare_columns 4

proc spare_walker_points {} {
  global spare_rows spare_columns
  set core [[flow_block] getCoreArea]
  set step [expr {double([$core dy]) / $spare_rows}]
  set points {}
  for {set row 0} {$row < $spare_rows} {incr row} {
    set y [expr {round([$core yMin] + ($row + 0.5) * $step)}]
    set widest {0 0}
    foreach stretch [spare_row_stretches $y] {
      if {[lindex $stretch 1] - [lindex $stretch 0] > [lindex $widest 1] - [lindex $widest 0]} {
        set widest $stretch
      }
    }
    lassign $widest x0 x1
    flow_require {$x1 > $x0} "spares: no row at y [flow_um $y]"
    for {set column 0} {$column < $spare_columns} {incr column} {
      set x [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $spare_columns}]
      lappend points [list [flow_um $x] [flow_um $y]]
    }
  }
  return $points
}
