# leaf nets of the H-tree on the clock layers
set_net_routing -layers $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_CLOCK_ROUTING_LAYER) [get_nets $htree_leaf_nets]
puts "htree: [llength $htree_leaf_nets] leaf nets held to $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_CLOCK_ROUTING_LAYER)"
