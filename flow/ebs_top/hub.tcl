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
set arm_boxes(horizontal) [list \
  [list [expr { $centre_x - $radius }] $arm_south $arm_west $arm_north] \
  [list $arm_east $arm_south [expr { $centre_x + $radius }] $arm_north]]
set arm_boxes(vertical) [list \
  [list $arm_west [expr { $centre_y - $radius }] $arm_east $arm_south] \
  [list $arm_west $arm_north $arm_east [expr { $centre_y + $radius }]]]
set west_end [expr { [$core xMin] + [ord::microns_to_dbu $::env(SPINE_WEST_LENGTH)] }]
set arm_boxes(outer) [list \
  [list $west_end $arm_south [expr { $centre_x - $radius }] $arm_north] \
  [list [expr { $centre_x + $radius }] $arm_south [$core xMax] $arm_north]]
set arm_boxes(west) [list [list [$core xMin] $arm_south $west_end $arm_north]]

# Synthesis names only the registers, so the logic in front of them is found by walking back from their
# data inputs through combinational cells, up to registers, ports and tile pins. Clock and reset pins are
# left out, because their buffers serve the whole spine. Database names escape the brackets of flattened
# arrays, so an instance name may be followed by a backslash.
proc cone { block instance claimed } {
  set pattern "^${instance}"
  append pattern {[./\\[]}
  set pending {}
  foreach inst [$block getInsts] {
    if { [regexp $pattern [$inst getName]] && ![dict exists $claimed $inst] } {
      lappend pending $inst
    }
  }
  if { [llength $pending] == 0 } {
    utl::error FLW 831 "no instance of $instance found for the hub"
  }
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

# The arm of a crossbar is the one that two thirds of the tile pins on its nets face, else both.
proc facing_arm { members arm_south arm_north margin } {
  set horizontal 0
  set vertical 0
  foreach inst $members {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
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
foreach part {centre horizontal vertical both outer west} {
  set held($part) {}
}
set arm_boxes(both) [concat $arm_boxes(horizontal) $arm_boxes(vertical)]
foreach instance $::env(HUB_CENTRE_INSTANCES) {
  set members [cone $block $instance $claimed]
  foreach inst $members {
    dict set claimed $inst $instance
  }
  lappend held(centre) {*}$members
}
foreach instance $::env(HUB_INSTANCES) {
  set members [cone $block $instance $claimed]
  foreach inst $members {
    dict set claimed $inst $instance
  }
  set arm [facing_arm $members $arm_south $arm_north $margin]
  lappend held($arm) {*}$members
  puts "hub: $instance takes the $arm arm with [llength $members] cells"
}
foreach instance $::env(SPINE_WEST_INSTANCES) {
  set members [cone $block $instance $claimed]
  foreach inst $members {
    dict set claimed $inst $instance
  }
  lappend held(west) {*}$members
}
foreach instance $::env(SPINE_INSTANCES) {
  set members [cone $block $instance $claimed]
  foreach inst $members {
    dict set claimed $inst $instance
  }
  lappend held(outer) {*}$members
}

# A crossbar that faces both arms shares them with the other crossbar, since regions cannot overlap.
if { [llength $held(both)] } {
  lappend held(both) {*}$held(horizontal) {*}$held(vertical)
  set held(horizontal) {}
  set held(vertical) {}
}

foreach part {centre horizontal vertical both outer west} {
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
