# tile size
set tile_master [[ord::get_db] findMaster ebs_tile]
if { $tile_master eq "NULL" } {
  utl::error FLW 801 "ebs_tile has no LEF view"
}
set tile_width [ord::dbu_to_microns [$tile_master getWidth]]
set tile_height [ord::dbu_to_microns [$tile_master getHeight]]

# grid
# The margin and the arms are snapped up to the site width and the row height, because the floorplan puts
# the core on the die's row grid; the arms then hold whole rows and sites and every tile edge lies on a row
# boundary.
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site ne "NULL" } {
    break
  }
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
proc snap_up { value step } {
  return [expr { ceil($value / $step - 1e-6) * $step }]
}
set margin_x [snap_up $::env(DIE_MARGIN) $site_width]
set margin_y [snap_up $::env(DIE_MARGIN) $row_height]
set arm_x [snap_up $::env(SPINE_ARM_WIDTH) $site_width]
set arm_y [snap_up $::env(SPINE_HORIZONTAL_ARM_WIDTH) $row_height]
set band_y [expr { $::env(PORT_BAND_ROWS) * $row_height }]
if { $arm_x > $::env(SPINE_ARM_LIMIT) || $arm_y > $::env(SPINE_ARM_LIMIT) } {
  utl::error FLW 802 "spine arms of $arm_x x $arm_y um exceed $::env(SPINE_ARM_LIMIT) um"
}

# die and core
set die_width [expr { 2 * $tile_width + $arm_x + 2 * $margin_x }]
set die_height [expr { 2 * $tile_height + $arm_y + 2 * $margin_y + 2 * $band_y }]
puts [format "die %.2f x %.2f um (%.3f mm2), tiles %.2f x %.2f um, arms %.2f and %.2f um, port bands %.2f um" \
  $die_width $die_height [expr { $die_width * $die_height / 1e6 }] \
  $tile_width $tile_height $arm_x $arm_y $band_y]
# The die follows the tile, so a tile that outgrows its share only warns here; the area against the
# specification's limit is a listed miss, not a reason to stop the floorplan.
set die_area_mm2 [expr { $die_width * $die_height / 1e6 }]
if { $die_area_mm2 > $::env(DIE_AREA_LIMIT) } {
  utl::warn FLW 803 [format "die of %.3f mm2 exceeds the %.1f mm2 limit" $die_area_mm2 $::env(DIE_AREA_LIMIT)]
}
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin_x $margin_y \
  [expr { $die_width - $margin_x }] [expr { $die_height - $margin_y }]]

# revision field
# Its tie cells come from the RTL, one a bit, and the repair of tie fanout
# would replace each by a copy beside its load.
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match $::env(SPARE_REVISION) [$inst getName]] } {
    $inst setDoNotTouch 1
  }
}
