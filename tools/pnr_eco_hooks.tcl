# The layout tool's own commands for a functional ECO on a routed database

# opens the session that tracks the edits; called before the first one
proc pnr_eco_open {} {
  follow_edits
}

# places the new cells' neighbours where needed, routes the nets that the
# edits touched in detail and returns the tool's figures as a dict
proc pnr_eco_route {route_args} {
  return [follow_edits -detailed -route_args $route_args]
}
