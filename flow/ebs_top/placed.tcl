# scan chains, stitched on the first global placement
source [file join [file dirname [info script]] scan_stitch.tcl]

# placement regions released
# The regions have shaped the global placement; buffers and tree cells added from here on join no region and
# must be free to stand beside the cells they serve.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# spare clusters
# They come before the port bands are blocked again, which leave their places
# free like those of the port buffers, and reach into the hub, where repair
# buffers the crossing nets. The clock tree later puts its buffers at fixed
# places within seven rows of the horizontal arm's middle, so those rows are
# held from the clusters by a blockage of their own.
set arm_south [[[$block findInst u_tile2] getBBox] yMax]
set arm_north [[[$block findInst u_tile0] getBBox] yMin]
set tree_rows [expr { 8 * [[[lindex [$block getRows] 0] getSite] getHeight] }]
set tree_reserve [odb::dbBlockage_create $block [[$block getDieArea] xMin] \
  [expr { ($arm_south + $arm_north) / 2 - $tree_rows }] [[$block getDieArea] xMax] \
  [expr { ($arm_south + $arm_north) / 2 + $tree_rows }]]
source [file join [file dirname [info script]] .. spares.tcl]
odb::dbBlockage_destroy $tree_reserve

# gaps in the port bands
# The bands' blockages keep fillers out, so the gaps between the port buffers
# stay open, and where a cluster's NWell ran beneath them they made notches
# under the 0.62 um of rule NW.b. Gaps of up to BAND_FILL_GAP um between the
# fixed cells of a band row are filled here, with fixed fillers.
set fillers {}
foreach name {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1} {
  set master [[ord::get_db] findMaster $name]
  lappend fillers [list $master [$master getWidth]]
}
set band_rows [expr { $::env(PORT_BAND_ROWS) * [[[lindex [$block getRows] 0] getSite] getHeight] }]
set core [$block getCoreArea]
set spans [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if { [$inst getPlacementStatus] ne "FIRM" || [[$inst getMaster] isBlock] } {
    continue
  }
  if { [$box yMax] <= [$core yMin] + $band_rows || [$box yMin] >= [$core yMax] - $band_rows } {
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax] [$inst getOrient]]
  }
}
set filled 0
dict for {level taken} $spans {
  set taken [lsort -integer -index 0 $taken]
  foreach left [lrange $taken 0 end-1] right [lrange $taken 1 end] {
    set x [lindex $left 1]
    set gap [expr { [lindex $right 0] - $x }]
    if { $gap <= 0 || $gap > round($::env(BAND_FILL_GAP) * [$block getDbUnitsPerMicron]) } {
      continue
    }
    foreach filler $fillers {
      lassign $filler master width
      while { [lindex $right 0] - $x >= $width } {
        set inst [odb::dbInst_create $block $master band_fill_$filled]
        $inst setOrient [lindex $left 2]
        $inst setLocation $x $level
        $inst setPlacementStatus FIRM
        set x [expr { $x + $width }]
        incr filled
      }
    }
  }
}
global_connect
puts "port bands: $filled fillers in the gaps between fixed cells"

# port bands kept for their buffers
# A spine cell that legalizing or repair put in a band would stand far from its nets, as a reset
# synchronizer once did, 1,500 um from its tap, so the bands stay blocked to the end, all but the sites
# of the port buffers themselves, which must lie outside any blockage.
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set band [expr { $::env(PORT_BAND_ROWS) * $row_height }]
foreach y [list [$core yMin] [expr { [$core yMax] - $band }]] {
  set spans [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if { [$inst getPlacementStatus] eq "FIRM" && [$box yMin] >= $y && [$box yMax] <= $y + $band } {
      dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  for {set level $y} {$level < $y + $band} {incr level $row_height} {
    set left [$core xMin]
    set taken [expr { [dict exists $spans $level] ? [lsort -integer -index 0 [dict get $spans $level]] : {} }]
    foreach span $taken {
      lassign $span start end
      if { $start > $left } {
        odb::dbBlockage_create $block $left $level $start [expr { $level + $row_height }]
      }
      set left [expr { max($left, $end) }]
    }
    if { $left < [$core xMax] } {
      odb::dbBlockage_create $block $left $level [$core xMax] [expr { $level + $row_height }]
    }
  }
}

# west edge port buffers
# The rx and tx ports have theirs in the port bands since the floorplan; the ports on the west edge get a
# buffer of their own here, beside the pin.
set count 0
# The scan outputs already have the buffers that close their chains.
foreach port [get_ports {trig_* apb_* rst_n presetn scan_en scan_in* test_mode}] {
  if { [llength [get_pins -quiet -of_objects [get_nets -of_objects $port]]] == 0 } {
    puts "port buffers: [get_full_name $port] drives nothing yet"
    continue
  }
  if { [get_property $port direction] eq "input" } {
    insert_buffer -buffer_cell $::env(PORT_BUFFER) -net [get_nets -of_objects $port] \
      -buffer_name port_buffer -net_name port_net
  } else {
    insert_buffer -buffer_cell $::env(PORT_BUFFER) -load_pins $port \
      -buffer_name port_buffer -net_name port_net
  }
  incr count
}
# Timing repair removes a buffer that drives one pin, so these are kept.
foreach inst [$block getInsts] {
  if { [string match port_buffer* [$inst getName]] } {
    $inst setDoNotTouch 1
  }
}
puts "port buffers: $count on the west edge"
