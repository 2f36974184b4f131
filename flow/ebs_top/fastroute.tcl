# routing layers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_CLOCK_ROUTING_LAYER)

# capacity
# The hub needs nearly every track of the arms, so only Metal2 and Metal3 keep a share back for the pin
# access in the rows.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.1
