# spine arms from the placed tiles
set block [ord::get_db_block]
set north_west [[$block findInst u_tile0] getBBox]
set north_east [[$block findInst u_tile1] getBBox]
set south_west [[$block findInst u_tile2] getBBox]
set arm_west [$north_west xMax]
set arm_east [$north_east xMin]
set arm_south [$south_west yMax]
set arm_north [$north_west yMin]
set centre_x [expr { ($arm_west + $arm_east) / 2 }]
set centre_y [expr { ($arm_south + $arm_north) / 2 }]
set radius [ord::microns_to_dbu $::env(HUB_RADIUS)]

# regions
# Each crossbar, with its multiplexers and hub registers, is held within the hub radius of the centre, in the
# arm that its tile pins face, so that its wires cross the arm into the hub and never turn round a tile
# corner into the other arm; a crossbar whose pins face both arms is held in both. The slot counter, which
# selects both crossbars, and the return networks take the centre square where the arms cross. The
# assignment, the register file and the reset synchronizers are held at the west end of the horizontal arm
# next to their pins, so that no reset or trigger net spans the die, and the counters in the rest of the
# horizontal arm beyond the hub. The placer closes a region to every other cell, so the regions
# guide global placement only and are released once it is done.
set core [$block getCoreArea]
set arm_boxes(centre) [list [list $arm_west $arm_south $arm_east $arm_north]]
set clear [ord::microns_to_dbu $::env(HUB_CLEAR)]
set arm_boxes(horizontal) [list \
  [list [expr { $centre_x - $radius }] $arm_south [expr { $arm_west - $clear }] $arm_north] \
  [list [expr { $arm_east + $clear }] $arm_south [expr { $centre_x + $radius }] $arm_north]]
set arm_boxes(vertical) [list \
  [list $arm_west [expr { $centre_y - $radius }] $arm_east [expr { $arm_south - $clear }]] \
  [list $arm_west [expr { $arm_north + $clear }] $arm_east [expr { $centre_y + $radius }]]]
set arm_boxes(clear) [list \
  [list [expr { $arm_west - $clear }] $arm_south [expr { $arm_east + $clear }] $arm_north] \
  [list $arm_west [expr { $arm_south - $clear }] $arm_east $arm_south] \
  [list $arm_west $arm_north $arm_east [expr { $arm_north + $clear }]]]
set west_end [expr { [$core xMin] + [ord::microns_to_dbu $::env(SPINE_WEST_LENGTH)] }]
set arm_boxes(outer_west) [list [list $west_end $arm_south [expr { $centre_x - $radius }] $arm_north]]
set arm_boxes(outer_east) [list [list [expr { $centre_x + $radius }] $arm_south [$core xMax] $arm_north]]
set arm_boxes(west) [list [list [$core xMin] $arm_south $west_end $arm_north]]

# Synthesis names only the registers, so the logic in front of them is found by walking back from their
# data inputs through combinational cells, up to registers, ports and tile pins. Clock and reset pins are
# left out, because their buffers serve the whole spine. Database names escape the brackets of flattened
# arrays, so an instance name may be followed by a backslash.
proc starts { block instance claimed } {
  set pattern ^
  foreach char [split $instance ""] {
    if { $char in {[ ]} } {
      append pattern "\\\\?\\" $char
    } elseif { $char eq "." } {
      append pattern {\.}
    } else {
      append pattern $char
    }
  }
  append pattern {[./\\[]}
  set found {}
  foreach inst [$block getInsts] {
    if { [regexp $pattern [$inst getName]] && ![dict exists $claimed $inst] } {
      lappend found $inst
    }
  }
  if { [llength $found] == 0 } {
    utl::error FLW 831 "no instance of $instance found for the hub"
  }
  return $found
}

proc cone { block instance claimed } {
  return [cone_from [starts $block $instance $claimed] $claimed]
}

proc cone_from { pending claimed } {
  set members {}
  while { [llength $pending] } {
    set inst [lindex $pending end]
    set pending [lreplace $pending end end]
    if { [dict exists $members $inst] || [dict exists $claimed $inst] } {
      continue
    }
    dict set members $inst 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { ![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"
           || [[$iterm getMTerm] getName] in {CLK RESET_B SET_B} } {
        continue
      }
      foreach driver [$net getITerms] {
        set master [[$driver getInst] getMaster]
        if { [$driver isOutputSignal] && ![$master isSequential] && [$master getType] eq "CORE" } {
          lappend pending [$driver getInst]
        }
      }
    }
  }
  return [dict keys $members]
}

# The arm of a crossbar is the one that two thirds of the tile pins on its nets face, else both. Clock,
# reset and scan pins are left out, since their nets reach every tile.
proc facing_arm { members arm_south arm_north margin } {
  set horizontal 0
  set vertical 0
  foreach inst $members {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] ne "SIGNAL"
           || [[$iterm getMTerm] getName] in {CLK RESET_B SET_B SCE SCD} } {
        continue
      }
      foreach other [$net getITerms] {
        if { [[[$other getInst] getMaster] getType] ne "BLOCK" } {
          continue
        }
        set box [$other getBBox]
        set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
        if { abs($y - $arm_south) < $margin || abs($y - $arm_north) < $margin } {
          incr horizontal
        } else {
          incr vertical
        }
      }
    }
  }
  if { 3 * $horizontal >= 2 * ($horizontal + $vertical) } {
    return horizontal
  } elseif { 3 * $vertical >= 2 * ($horizontal + $vertical) } {
    return vertical
  }
  return both
}

set claimed {}
set margin [ord::microns_to_dbu 5.0]
set parts {centre horizontal_west horizontal_east vertical_south vertical_north both outer_west outer_east west}
foreach part $parts {
  set held($part) {}
}
set arm_boxes(both) [concat $arm_boxes(horizontal) $arm_boxes(vertical)]
set arm_boxes(horizontal_west) [lrange $arm_boxes(horizontal) 0 0]
set arm_boxes(horizontal_east) [lrange $arm_boxes(horizontal) 1 1]
set arm_boxes(vertical_south) [lrange $arm_boxes(vertical) 0 0]
set arm_boxes(vertical_north) [lrange $arm_boxes(vertical) 1 1]
foreach instance $::env(HUB_CENTRE_INSTANCES) {
  set members [cone $block $instance $claimed]
  foreach inst $members {
    dict set claimed $inst $instance
  }
  lappend held(centre) {*}$members
}
# The side of the arm that a register serves: that of the tile whose pin its output drives, else that of
# most of the claimed cells that it drives.
proc serving_side { inst arm centre_x centre_y claimed_side } {
  set votes [dict create]
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set other [$load getInst]
      if { [[$other getMaster] getType] eq "BLOCK" } {
        set box [$other getBBox]
        if { $arm eq "horizontal" } {
          return [expr { [$box xMax] <= $centre_x ? "west" : "east" }]
        }
        return [expr { [$box yMax] <= $centre_y ? "south" : "north" }]
      }
      if { [dict exists $claimed_side $other] } {
        dict incr votes [dict get $claimed_side $other]
      }
    }
  }
  if { [dict size $votes] == 0 } {
    return [expr { $arm eq "horizontal" ? "west" : "north" }]
  }
  return [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
}

# Each crossbar is split by the side of the centre that its hub registers serve, so that each register and
# its multiplexer stand on the side of the tile pins that they drive, and only the source wires cross the
# centre.
set claimed_side [dict create]
foreach entry $::env(HUB_INSTANCES) {
  lassign [split $entry :] instance arm
  set registers [starts $block $instance $claimed]
  if { $arm eq "" } {
    set arm [facing_arm [cone_from $registers $claimed] $arm_south $arm_north $margin]
  }
  if { $arm eq "both" } {
    set members [cone_from $registers $claimed]
    foreach inst $members {
      dict set claimed $inst $instance
    }
    lappend held(both) {*}$members
    puts "hub: $instance takes both arms with [llength $members] cells"
    continue
  }
  set by_side [dict create]
  foreach inst $registers {
    dict lappend by_side [serving_side $inst $arm $centre_x $centre_y $claimed_side] $inst
  }
  dict for {side group} $by_side {
    set members [cone_from $group $claimed]
    foreach inst $members {
      dict set claimed $inst $instance
      dict set claimed_side $inst $side
    }
    lappend held(${arm}_$side) {*}$members
    puts "hub: $instance takes the $side side of the $arm arm with [llength $members] cells"
  }
}
foreach instance $::env(SPINE_WEST_INSTANCES) {
  set members [cone $block $instance $claimed]
  foreach inst $members {
    dict set claimed $inst $instance
  }
  lappend held(west) {*}$members
}
# Each entry of SPINE_INSTANCES names the part of the horizontal arm that holds it: outer_west or outer_east
# beyond the hub, or west beside the pins. A port's counters and their reset branch stand on its tile's
# side, so that no reset branch spans the hub.
foreach entry $::env(SPINE_INSTANCES) {
  lassign [split $entry :] instance part
  if { $part ni {outer_west outer_east west} } {
    utl::error FLW 834 "SPINE_INSTANCES entry $entry names no part of the arm"
  }
  set members [cone $block $instance $claimed]
  foreach inst $members {
    dict set claimed $inst $instance
  }
  lappend held($part) {*}$members
}

# A crossbar that faces both arms shares them with the other crossbar, since regions cannot overlap.
if { [llength $held(both)] } {
  foreach part {horizontal_west horizontal_east vertical_south vertical_north} {
    lappend held(both) {*}$held($part)
    set held($part) {}
  }
}

# clear cross
# Every wire between the west and east halves, and between the north and south halves, crosses the centre
# square, so the square and HUB_CLEAR of each arm beside it hold no cells during global placement and all
# of their tracks serve those wires.
if { [llength $held(centre)] == 0 } {
  foreach box $arm_boxes(clear) {
    odb::dbBlockage_create $block {*}$box
  }
  puts "hub: the centre square and $::env(HUB_CLEAR) um of each arm beside it are kept clear"
}

foreach part $parts {
  if { [llength $held($part)] == 0 } {
    continue
  }
  set region [odb::dbRegion_create $block hub_$part]
  $region setRegionType EXCLUSIVE
  foreach box $arm_boxes($part) {
    odb::dbBox_create $region {*}$box
  }
  set group [odb::dbGroup_create $region hub_$part]
  foreach inst $held($part) {
    $group addInst $inst
  }
  puts "hub: the $part region holds [llength $held($part)] cells"
}
