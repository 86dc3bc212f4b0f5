# The layout tool's own commands, behind the procs that the layout stages call

# tree builder options that bound skew and the slew at register clock pins
proc pnr_clock_bounds {skew slew} {
  return [list -max_skew $skew -max_slew $slew]
}

# detailed route options: a route that does not close keeps making new
# starts while they gain, up to this many seconds
proc pnr_route_time {seconds} {
  return [list -droute_time_limit $seconds]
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

# leaves out the repair's buffering, against crosstalk, of nets that run over
# hardened blocks; the setting is kept in the database
proc pnr_no_crosstalk_repair {} {
  set_signoff_parts -noise_cures 0
}

# The tool's own repair of a routed, extracted layout: setup, hold, slew and
# capacitance, routed and extracted again round by round, taking back rounds
# that lose; it also routes late nets that go round once more
proc pnr_routed_repair {setup_margin rules route_args} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin 0 -all_gains \
    -extract_args [list -ext_model_file $rules] -route_args $route_args
}
