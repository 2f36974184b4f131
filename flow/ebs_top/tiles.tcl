# tiles in a 2x2 around the spine
# The rows of the port bands lie between the core's north and south edges and the tiles.
# Each orientation turns the tile's local east and south edges towards the arms, so the corner that every
# placement shares with the spine is the tile's local south-east corner.
set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set band [expr { $::env(PORT_BAND_ROWS) * $row_height }]
set placements {
  u_tile0 R0 west north
  u_tile1 MY east north
  u_tile2 MX west south
  u_tile3 R180 east south
}
foreach {name orient side_x side_y} $placements {
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    utl::error FLW 811 "tile instance $name not found"
  }
  set master [$inst getMaster]
  if { $side_x eq "west" } {
    set x [$core xMin]
  } else {
    set x [expr { [$core xMax] - [$master getWidth] }]
  }
  if { $side_y eq "south" } {
    set y [expr { [$core yMin] + $band }]
  } else {
    set y [expr { [$core yMax] - [$master getHeight] - $band }]
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "%s %s at (%.2f %.2f) to (%.2f %.2f)" $name $orient \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
