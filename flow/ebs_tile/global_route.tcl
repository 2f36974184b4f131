# capacity held back per layer
# Crowding Metal2 slows detailed routing most, so it keeps the largest share free.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# antenna diodes at the tile's inputs
# The tile's abstract carries no antenna figures, so a long wire of the top into
# one of these pins could break the rule unseen. A diode beside the first cell
# of each input protects it; clk is left to the clock tree's root.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] eq "clk"} {
    continue
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {![llength $loads]} {
    continue
  }
  set inst [odb::dbInst_create $block $diode "input_antenna_$count"]
  [$inst findITerm A] connect $net
  set first [[lindex $loads 0] getInst]
  lassign [$first getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr count
}
puts "global_route: $count input antenna diodes"
detailed_placement
global_connect
