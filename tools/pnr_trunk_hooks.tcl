# The layout tool's own commands for the top's clock trunk

# keeps the trunk's nets on their layers, ahead of other nets
proc pnr_trunk_layers {nets layers} {
  set_net_routing -layers $layers [get_nets $nets]
}

# routes the nets of one trunk level to the length of the longest, within um
proc pnr_match_lengths {nets um} {
  set_net_routing -match_length $um [get_nets $nets]
}
