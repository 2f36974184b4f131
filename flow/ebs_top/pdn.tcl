# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# strap positions
# TopMetal2 runs across the whole die in pairs on a 100 um pitch, placed so that one pair straddles the
# middle of the horizontal arm and the spine's TopMetal1 straps there reach both supplies.
set die [[ord::get_db_block] getDieArea]
set core [[ord::get_db_block] getCoreArea]
set middle [ord::dbu_to_microns [expr { ([$die yMin] + [$die yMax]) / 2 }]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set strap_width 10.0
set strap_pitch 100.0
set strap_spacing [expr { $strap_pitch / 2 - $strap_width }]
set first_strap [expr { $middle - $strap_pitch / 4 - $strap_width / 2 }]
set strap_offset [expr { fmod($first_strap - $core_bottom, $strap_pitch) }]

# keep-outs over the tiles
# The spine's TopMetal1 straps would otherwise also run over the tiles, between the tiles' own straps, where
# the top routes its signals north and south. The gaps between a tile's supply pins are blocked on
# TopMetal1 while the grid is built, and freed again once it stands.
set keepout_margin [ord::microns_to_dbu 2.0]
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] ne "ebs_tile" } {
    continue
  }
  set box [$inst getBBox]
  set edges [list [$box xMin]]
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] ni {POWER GROUND} } {
      continue
    }
    foreach pin [[$iterm getMTerm] getMPins] {
      foreach shape [$pin getGeometry] {
        if { [[$shape getTechLayer] getName] ne "TopMetal1" } {
          continue
        }
        set width [[$inst getMaster] getWidth]
        if { [$inst getOrient] in {MY R180} } {
          lappend edges [expr { [$box xMin] + $width - [$shape xMax] }] [expr { [$box xMin] + $width - [$shape xMin] }]
        } else {
          lappend edges [expr { [$box xMin] + [$shape xMin] }] [expr { [$box xMin] + [$shape xMax] }]
        }
      }
    }
  }
  lappend edges [$box xMax]
  set edges [lsort -integer $edges]
  foreach {left right} $edges {
    if { $right - $left > 2 * $keepout_margin } {
      odb::dbObstruction_create [ord::get_db_block] [[ord::get_db_tech] findLayer TopMetal1] \
        [expr { $left + $keepout_margin }] [$box yMin] [expr { $right - $keepout_margin }] [$box yMax]
    }
  }
}

# spine grid
# The straps are pins where they meet the west and east die edges, so the supply enters at both ends of
# every TopMetal2 strap.
define_pdn_grid -name spine -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid spine -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid spine -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid spine -layer TopMetal2 -width $strap_width -pitch $strap_pitch \
  -spacing $strap_spacing -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid spine -layers {Metal1 TopMetal1}
add_pdn_connect -grid spine -layers {TopMetal1 TopMetal2}

# tiles
# A tile brings its own TopMetal1 straps as supply pins, so the top only drops vias onto them from TopMetal2.
define_pdn_grid -name tiles -macro -cells ebs_tile -grid_over_boundary -voltage_domains CORE
add_pdn_connect -grid tiles -layers {TopMetal1 TopMetal2}
