# rows around the tiles
# The tiles' halo keeps spine cells a few microns off their pins along the arms.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# port band rows
# The cut also takes every row of the port bands under the tiles, so the rows of each band are laid again
# across the whole core, all but the one beside the tiles, which the halo would cut.
set block [ord::get_db_block]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set sites [expr { ([$core xMax] - [$core xMin]) / [$site getWidth] }]
set band_rows [expr { $::env(PORT_BAND_ROWS) - 1 }]
set levels {}
for {set k 0} {$k < $band_rows} {incr k} {
  lappend levels [expr { [$core yMin] + $k * $row_height }] [expr { [$core yMax] - ($k + 1) * $row_height }]
}
set laid 0
foreach y $levels {
  set orient ""
  foreach row [$block getRows] {
    if { [lindex [$row getOrigin] 1] == $y } {
      set orient [$row getOrient]
      odb::dbRow_destroy $row
    }
  }
  if { $orient eq "" } {
    utl::error FLW 864 "no row at [ord::dbu_to_microns $y] um in the port bands"
  }
  odb::dbRow_create $block port_band_row_$laid $site [$core xMin] $y $orient HORIZONTAL $sites [$site getWidth]
  incr laid
}
puts "rows: $laid rows laid again across the port bands"
