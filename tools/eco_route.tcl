# the router's own commands of a metal-only change

# layers of the nets that the change routes
proc eco_route_layers { nets layers } {
  set_net_routing -layers $layers $nets
}

proc eco_route_layers_reset { nets } {
  set_net_routing -reset $nets
}

# opens, dead ends and rings by metal alone
proc eco_wiring_faults {} {
  return [check_wiring -verbose]
}
