# The layout tool's own commands, behind the procs that the layout stages call

# tree builder options that bound skew and the slew at register clock pins
proc pnr_clock_bounds {skew slew} {
  return [list -max_skew $skew -max_slew $slew]
}

# mends the markers that detailed routing left; returns those that remain
proc pnr_route_markers {} {
  return [finish_route]
}

# opens and dead ends found by tracing the metal alone; returns their count
proc pnr_wiring_faults {} {
  return [check_wiring]
}

# Both corners' cell libraries in one session: the fast cells share their
# names with the slow ones, and the kit's fast RVT XOR2 and XNOR2 carry one arc
# group more than the slow cells that they are linked by. Neither is a fault.
proc pnr_quiet_corner_libraries {} {
  suppress_message STA 9719
  suppress_message STA 1122
}
