# tile outline from the measured cell area
source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set cell_area 0.0
set scan_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {[tile_plan::microns [$master getWidth]] * [tile_plan::microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  set cell [$master getName]
  if {[dict exists $tile_plan::scan_twin $cell]} {
    set twin [$db findMaster [dict get $tile_plan::scan_twin $cell]]
    set twin_area [expr {[tile_plan::microns [$twin getWidth]] * [tile_plan::microns [$twin getHeight]]}]
    set scan_area [expr {$scan_area + $twin_area - $area}]
    incr flops
  }
}

set roles [tile_plan::roles]
lassign [tile_plan::least_core $roles] least_width least_height
set blocked [tile_plan::box_area [tile_plan::keepouts $roles $least_width $least_height]]
# cells at the specification's utilization once scan, tree and repair have grown them
set final_area [expr {($cell_area + $scan_area) * $::env(TILE_AREA_GROWTH)}]
set core_area [expr {$blocked + $final_area / $::env(TILE_UTILIZATION)}]

# near square, unless the column or the tag pair asks for more
set height [expr {max($least_height, sqrt($core_area))}]
set width [expr {max($least_width, $core_area / $height)}]
set height [tile_plan::snap $height $tile_plan::row_height]
set width [tile_plan::snap $width $tile_plan::site_width]

set mx $tile_plan::margin_x
set my $tile_plan::margin_y
set derived_width [expr {$width + 2 * $mx}]
set derived_height [expr {$height + 2 * $my}]

# outline of record, where the settings give one
set die_width $derived_width
set die_height $derived_height
if {[info exists ::env(TILE_DIE_WIDTH)] && $::env(TILE_DIE_WIDTH) ne ""} {
  set die_width $::env(TILE_DIE_WIDTH)
  set die_height $::env(TILE_DIE_HEIGHT)
  set width [expr {$die_width - 2 * $mx}]
  set height [expr {$die_height - 2 * $my}]
  if {abs($width / $tile_plan::site_width - round($width / $tile_plan::site_width)) > 1e-6 ||
      abs($height / $tile_plan::row_height - round($height / $tile_plan::row_height)) > 1e-6} {
    error "outline: core $width x $height um is off the site and row grid"
  }
  if {abs($die_width - $derived_width) > 0.01 || abs($die_height - $derived_height) > 0.01} {
    utl::warn FLW 902 [format "outline %.2f x %.2f um differs from the one derived from this netlist, %.2f x %.2f um" \
      $die_width $die_height $derived_width $derived_height]
  }
  if {$width < $least_width || $height < $least_height} {
    error [format "outline: core %.2f x %.2f um is smaller than the least core %.2f x %.2f um" \
      $width $height $least_width $least_height]
  }
}
set ::env(CORE_AREA) [list $mx $my [expr {$mx + $width}] [expr {$my + $height}]]
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]

set report [open $::env(REPORTS_DIR)/2_outline.rpt w]
foreach {label value} [list \
    "cells, synthesized (um2)" $cell_area \
    "scan flops" $flops \
    "scan swap (um2)" $scan_area \
    "growth to the routed tile" $::env(TILE_AREA_GROWTH) \
    "cells, final (um2)" $final_area \
    "macros and keep-outs (um2)" $blocked \
    "utilization" $::env(TILE_UTILIZATION) \
    "least core (um)" [format "%.2f x %.2f" $least_width $least_height] \
    "die, derived (um)" [format "%.2f x %.2f" $derived_width $derived_height] \
    "core (um)" [format "%.2f x %.2f" $width $height] \
    "die (um)" [format "%.2f x %.2f" $die_width $die_height] \
    "placeable (um2)" [expr {$width * $height - $blocked}] \
    "utilization, final" [expr {$final_area / ($width * $height - $blocked)}]] {
  puts $report [format "%-30s %s" $label $value]
  puts [format "outline: %-30s %s" $label $value]
}
close $report

# Four tiles, a 150 um spine and the 10 um margins must fit the 2645.75 um die.
set share [expr {(2645.75 - 2 * 10.0 - 150.0) / 2}]
if {$die_width > $share || $die_height > $share} {
  utl::warn FLW 901 [format "tile outline %.2f x %.2f um exceeds its share of the die (%.2f um)" $die_width $die_height $share]
}
