# tile plan in microns, from the core's lower-left corner
namespace eval tile_plan {
  variable keepout 5.0
  variable pin_keepout 5.0
  variable channel 100.0
  variable south_strip 40.0
  variable north_strip 60.0
  variable corridor 40.0
  variable east_band 60.0
  variable margin_x 4.8
  variable margin_y 3.78
  variable site_width 0.48
  variable row_height 3.78
  variable scan_twin {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  }
}

proc tile_plan::microns {dbu} {
  expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}

proc tile_plan::snap {value step} {
  expr {ceil($value / $step - 1e-9) * $step}
}

# the six macros by role, found by cell and instance name
proc tile_plan::roles {} {
  set middle {}
  set reorder {}
  set tags {}
  foreach inst [[ord::get_db_block] getInsts] {
    set cell [[$inst getMaster] getName]
    set name [$inst getName]
    if {[string match RM_IHPSG13_2P_512x32* $cell]} {
      if {[string match *middle* $name]} {
        lappend middle $inst
      } elseif {[string match *reorder* $name]} {
        lappend reorder $inst
      } else {
        error "tile_plan: 512x32 $name belongs to neither the middle stage nor the reorder window"
      }
    } elseif {[string match RM_IHPSG13_2P_256x16* $cell]} {
      lappend tags $inst
    }
  }
  if {[llength $middle] != 2 || [llength $reorder] != 2 || [llength $tags] != 2} {
    error "tile_plan: expected 2 middle, 2 reorder and 2 tag macros, found [llength $middle], [llength $reorder] and [llength $tags]"
  }
  set roles [dict create]
  foreach group {middle reorder tags} {
    set sorted [lsort -dictionary -command tile_plan::by_name [set $group]]
    dict set roles ${group}0 [lindex $sorted 0]
    dict set roles ${group}1 [lindex $sorted 1]
  }
  return $roles
}

proc tile_plan::by_name {a b} {
  string compare -nocase [$a getName] [$b getName]
}

proc tile_plan::size {inst} {
  set master [$inst getMaster]
  list [microns [$master getWidth]] [microns [$master getHeight]]
}

# role -> {x y orientation pin_side}; pins are on the bottom edge at R0
# The 256x16 pair continues the middle pair's pin channel to the east, so the
# four middle-stage macros read and write into one band of logic.
# A core wider than the least one shares its spare width between the corridor
# beside the column, where the middle stages' spine ports reach their channel,
# and the band east of the tag pair.
proc tile_plan::places {roles {core_width 0}} {
  variable keepout
  variable channel
  variable south_strip
  variable corridor
  variable east_band
  lassign [size [dict get $roles middle0]] wide tall
  lassign [size [dict get $roles tags0]] tag_wide tag_tall
  set back [expr {2 * $keepout}]
  set spare [expr {$core_width - ($wide + $keepout + $corridor + $tag_wide + $keepout + $east_band)}]
  set beside [expr {$corridor + max(0.0, $spare / 2)}]

  set y0 [snap $south_strip 3.78]
  set y1 [snap [expr {$y0 + $tall + $channel}] 3.78]
  set y2 [snap [expr {$y1 + $tall + $back}] 3.78]
  set y3 [snap [expr {$y2 + $tall + $channel}] 3.78]
  set tag_x [snap [expr {$wide + $keepout + $beside}] 0.48]

  dict create \
    middle0 [list 0.0 $y0 MX north] \
    middle1 [list 0.0 $y1 R0 south] \
    reorder0 [list 0.0 $y2 MX north] \
    reorder1 [list 0.0 $y3 R0 south] \
    tags0 [list $tag_x [expr {$y0 + $tall - $tag_tall}] MX north] \
    tags1 [list $tag_x $y1 R0 south]
}

# keep-out boxes {llx lly urx ury}, clipped to the core of the given size
proc tile_plan::keepouts {roles core_width core_height} {
  variable keepout
  variable pin_keepout
  set boxes {}
  dict for {role place} [places $roles $core_width] {
    lassign $place x y orient pins
    lassign [size [dict get $roles $role]] w h
    set south [expr {$pins eq "south" ? $pin_keepout : $keepout}]
    set north [expr {$pins eq "north" ? $pin_keepout : $keepout}]
    lappend boxes [list \
      [expr {max(0.0, $x - $keepout)}] [expr {max(0.0, $y - $south)}] \
      [expr {min($core_width, $x + $w + $keepout)}] [expr {min($core_height, $y + $h + $north)}]]
  }
  return $boxes
}

# least core that holds the column, the strips and the tag pair
proc tile_plan::least_core {roles} {
  variable keepout
  variable north_strip
  variable east_band
  set top 0.0
  set east 0.0
  dict for {role place} [places $roles] {
    lassign $place x y
    lassign [size [dict get $roles $role]] w h
    set top [expr {max($top, $y + $h)}]
    set east [expr {max($east, $x + $w)}]
  }
  list [expr {$east + $keepout + $east_band}] [expr {$top + $keepout + $north_strip}]
}

proc tile_plan::box_area {boxes} {
  set area 0.0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
  }
  return $area
}
