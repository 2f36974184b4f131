# spine branches again on the global routes
# Routing slowed the hub's longest trees by up to 0.3 ns over placement's estimate, which took the core
# domain's skew to 0.73 ns flat, so the chains and feeds are set again from the routed estimate, and the
# routes of the cells that moved are updated.
global_route -start_incremental
set ::balance_on_routes 1
source [file join [file dirname [info script]] balance.tcl]
set ::balance_on_routes 0
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
source [file join [file dirname [info script]] taps.tcl]
