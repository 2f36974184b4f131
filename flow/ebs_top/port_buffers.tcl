# chip-side port buffers
# Every rx and tx port gets a buffer in the band of rows between the die edge and its tile's port edge,
# straight over the tile pin that its net reaches, so that the port sees a cell of the spine and the tile
# pin a short wire. The tile pins stand 3.84 um apart, so one row takes a buffer for each.
set block [ord::get_db_block]
set db [ord::get_db]
set master [$db findMaster $::env(PORT_BUFFER)]
if { $master eq "NULL" } {
  utl::error FLW 861 "no cell $::env(PORT_BUFFER) for the port buffers"
}
set site_width [$master getWidth]
foreach row [$block getRows] {
  set site_width [[$row getSite] getWidth]
  break
}

# band rows
# The buffers take the row in the middle of each band, whose sites the tiles' halo does not cut.
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set band_row [expr { $::env(PORT_BAND_ROWS) / 2 }]
set south_y [expr { [$core yMin] + $band_row * $row_height }]
set north_y [expr { [$core yMax] - ($band_row + 1) * $row_height }]
proc band_row { block y } {
  foreach row [$block getRows] {
    if { [lindex [$row getOrigin] 1] == $y } {
      return $row
    }
  }
  utl::error FLW 862 "no row at [ord::dbu_to_microns $y] um for the port buffers"
}
set south_orient [[band_row $block $south_y] getOrient]
set north_orient [[band_row $block $north_y] getOrient]

# one buffer a port
set inputs 0
set outputs 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { ![regexp {^(rx|tx)([0-9])_} $name -> kind port] } {
    continue
  }
  set net [$bterm getNet]
  set tile_pin ""
  foreach iterm [$net getITerms] {
    if { [[[$iterm getInst] getMaster] getName] eq "ebs_tile" } {
      set tile_pin $iterm
    }
  }
  if { $tile_pin eq "" || [llength [$net getITerms]] != 1 } {
    utl::error FLW 863 "port $name does not reach exactly one tile pin"
  }
  regsub -all {[][]} $name _ stem
  set stem [string trimright $stem _]
  set inst [odb::dbInst_create $block $master ${stem}_buffer]
  set inner [odb::dbNet_create $block ${stem}_tile]
  $inner setSigType SIGNAL
  $tile_pin disconnect
  if { [$bterm getIoType] eq "INPUT" } {
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $inner
    $tile_pin connect $inner
    incr inputs
  } else {
    [$inst findITerm X] connect $net
    [$inst findITerm A] connect $inner
    $tile_pin connect $inner
    incr outputs
  }

  # straight over the tile pin, on the site grid
  set box [$tile_pin getBBox]
  set centre [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set x [expr { [$core xMin] + round(double($centre - [$core xMin] - [$master getWidth] / 2) / $site_width) * $site_width }]
  if { $port < 4 } {
    $inst setOrient $north_orient
    $inst setLocation $x $north_y
  } else {
    $inst setOrient $south_orient
    $inst setLocation $x $south_y
  }
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1

  # The tile's own budget holds at its pin, where the tile buffers the port again, so repair adds no cell
  # between the band buffer and the tile: a hold buffer there cost a tx_ready input 0.32 ns of setup.
  $net setDoNotTouch 1
  $inner setDoNotTouch 1
}
global_connect
puts "port buffers: $inputs inputs and $outputs outputs in the bands at the north and south edges"

# the bands held for the buffers
# Global placement would fill the bands with spine cells far from their nets, so they are blocked; the
# blockages are laid again once global placement has released the others.
foreach y [list [$core yMin] [expr { [$core yMax] - $::env(PORT_BAND_ROWS) * $row_height }]] {
  odb::dbBlockage_create $block [$core xMin] $y [$core xMax] [expr { $y + $::env(PORT_BAND_ROWS) * $row_height }]
}
