# antenna diodes at the tiles
# The tile's abstract carries no antenna values, so a net that crosses its edge can break the antenna rule
# in the assembled layout while the router's own check passes. Each tile input gets a diode beside its pin,
# and each gate that a tile output drives gets one beside it. The nets between a tile pin and its port
# buffer in the band, a few microns long, carry far too little metal to break the rule, and get none.
# The diodes come after the global route, so that the first route judges the hub without them; the routes
# of the nets that they join, and of the cells that legalizing moves, are then updated.
# The update accepts the few gcells that the global route left over capacity, which the detailed router
# resolves, so that the diodes do not stop the run.
global_route -start_incremental -allow_congestion
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set count 0
foreach tile {u_tile0 u_tile1 u_tile2 u_tile3} {
  foreach iterm [[$block findInst $tile] getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    if { [llength [$net getBTerms]] > 0 } {
      continue
    }
    set span [$net getTermBBox]
    if { [$span dx] + [$span dy] < [ord::microns_to_dbu 40.0] } {
      continue
    }
    if { [$iterm isInputSignal] } {
      set targets [list $iterm]
    } elseif { [$iterm isOutputSignal] } {
      set targets {}
      foreach load [$net getITerms] {
        if { [$load isInputSignal] && [[$load getInst] getMaster] ne [[$iterm getInst] getMaster] } {
          lappend targets $load
        }
      }
    } else {
      continue
    }
    foreach target $targets {
      set box [$target getBBox]
      set inst [odb::dbInst_create $block $diode "tile_antenna_$count"]
      $inst setLocation [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
      $inst setPlacementStatus PLACED
      [$inst findITerm A] connect $net
      incr count
    }
  }
}
puts "antennas: $count diodes beside the tile pins and the gates they drive"
global_connect
detailed_placement
global_route -end_incremental
