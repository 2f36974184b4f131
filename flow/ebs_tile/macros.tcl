# macro column, tag pair and their keep-outs
source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [tile_plan::microns [$core xMin]]
set core_y [tile_plan::microns [$core yMin]]
set core_width [tile_plan::microns [$core dx]]
set core_height [tile_plan::microns [$core dy]]

set roles [tile_plan::roles]
dict for {role place} [tile_plan::places $roles $core_width] {
  lassign $place x y orient
  set inst [dict get $roles $role]
  place_macro -macro_name [$inst getName] -location [list [expr {$core_x + $x}] [expr {$core_y + $y}]] \
    -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts "macros: $role [$inst getName] at $x $y $orient"
}

# keep-outs
# Hard blockages, so that no cell lands under a keep-out or in the 10 um gap
# between the backs of the two pairs.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach box [tile_plan::keepouts $roles $core_width $core_height] {
  lassign $box x0 y0 x1 y1
  odb::dbBlockage_create $block \
    [expr {round(($core_x + $x0) * $dbu)}] [expr {round(($core_y + $y0) * $dbu)}] \
    [expr {round(($core_x + $x1) * $dbu)}] [expr {round(($core_y + $y1) * $dbu)}]
}
