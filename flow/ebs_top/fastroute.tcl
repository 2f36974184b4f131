# routing layers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_CLOCK_ROUTING_LAYER)

# capacity
# The hub needs nearly every track of the arms, so only Metal2 and Metal3 keep a share back for the pin
# access in the rows.
set_global_routing_layer_adjustment Metal2 $::env(ROUTE_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(ROUTE_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUST_UPPER)

# clear cross
# No cell stands in the centre square or in HUB_CLEAR of each arm beside it, so their tracks need no share
# kept back for pin access. This runs before the tiles are placed, so the square is found from the core
# and the tile's size, since the tiles stand in the core's corners.
set core [[ord::get_db_block] getCoreArea]
set tile [[ord::get_db] findMaster ebs_tile]
lassign [lmap value [list [expr { [$core xMin] + [$tile getWidth] }] [expr { [$core yMin] + [$tile getHeight] }] \
  [expr { [$core xMax] - [$tile getWidth] }] [expr { [$core yMax] - [$tile getHeight] }]] { ord::dbu_to_microns $value }] \
  west south east north
set clear $::env(HUB_CLEAR)
foreach box [list [list [expr { $west - $clear }] $south [expr { $east + $clear }] $north] \
                  [list $west [expr { $south - $clear }] $east [expr { $north + $clear }]]] {
  foreach layer {Metal2 Metal3 Metal4 Metal5} {
    set_global_routing_region_adjustment $box -layer $layer -adjustment $::env(HUB_CLEAR_ADJUSTMENT)
  }
}
