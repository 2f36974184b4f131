# spare clusters and the revision field
# flow/spare_plan.py puts every globally placed cell, and every free place in
# the rows where repair and the tree can add cells, within SPARE_REACH um of a
# cluster, which leaves room for the moves of legalizing under the 150 um that
# a metal-only change may span. The spares are fixed, and every cell but the
# flop is kept from repair: the tree builder stops on a flop that may not be
# touched.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set work [file join $::env(RESULTS_DIR) spares]
file mkdir $work

proc spare_um { value } {
  return [format %.3f [expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }]]
}

proc spare_box { box } {
  return [format {[%s, %s, %s, %s]} [spare_um [$box xMin]] [spare_um [$box yMin]] [spare_um [$box xMax]] [spare_um [$box yMax]]]
}

# rows
set core [$block getCoreArea]
set band [expr { $::env(SPARE_FREE_BAND_ROWS) * [[[lindex [$block getRows] 0] getSite] getHeight] }]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [format {{"y": %s, "height": %s, "x_low": %s, "x_high": %s, "site": %s, "orient": "%s"}} \
    [spare_um [$box yMin]] [spare_um [$box dy]] [spare_um [$box xMin]] [spare_um [$box xMax]] \
    [spare_um [[$row getSite] getWidth]] [$row getOrient]]
}

# obstacles: macros with their halos and clearance, hard blockages outside the free bands, fixed cells
# The channels between the tile's SRAM columns are its most crowded routing,
# and a cluster's pins there pushed a clock leaf net 480 um round a tag SRAM,
# so clusters keep SPARE_MACRO_CLEARANCE um from an SRAM's east and west
# sides.
set clearance [expr { round($::env(SPARE_MACRO_CLEARANCE) * $dbu) }]
set obstacles {}
foreach inst [$block getInsts] {
  set status [$inst getPlacementStatus]
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set margin [expr { $halo ne "NULL" ? [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]] : {0 0 0 0} }]
    if { [string match RM_* [[$inst getMaster] getName]] } {
      lset margin 0 [expr { max([lindex $margin 0], $clearance) }]
      lset margin 2 [expr { max([lindex $margin 2], $clearance) }]
    }
    lassign $margin left bottom right top
    lappend obstacles [format {[%s, %s, %s, %s]} [spare_um [expr { [$box xMin] - $left }]] \
      [spare_um [expr { [$box yMin] - $bottom }]] [spare_um [expr { [$box xMax] + $right }]] \
      [spare_um [expr { [$box yMax] + $top }]]]
  } elseif { $status in {FIXED FIRM LOCKED COVER} } {
    lappend obstacles [spare_box [$inst getBBox]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if { [$blockage isSoft] } {
    continue
  }
  if { [$box yMax] <= [$core yMin] + $band || [$box yMin] >= [$core yMax] - $band } {
    continue
  }
  lappend obstacles [spare_box $box]
}

# placed logic cells
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || ![string match CORE* [$master getType]] } {
    continue
  }
  set box [$inst getBBox]
  lappend cells [format {[%s, %s]} [spare_um [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
    [spare_um [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
}

# revision field and its loads
set revision {}
if { [info exists ::env(SPARE_REVISION)] && $::env(SPARE_REVISION) ne "" } {
  foreach inst [$block getInsts] {
    if { ![string match $::env(SPARE_REVISION) [$inst getName]] } {
      continue
    }
    set net [[lindex [$inst getITerms] 0] getNet]
    foreach iterm [$inst getITerms] {
      if { [[$iterm getMTerm] getSigType] eq "SIGNAL" } {
        set net [$iterm getNet]
      }
    }
    set load ""
    foreach iterm [$net getITerms] {
      if { [$iterm getInst] ne $inst } {
        set load [$iterm getInst]
        break
      }
    }
    if { $load eq "" } {
      utl::error FLW 840 "revision cell [$inst getName] drives nothing"
    }
    set box [$load getBBox]
    $inst setDoNotTouch 1
    $net setDoNotTouch 1
    lappend revision [format {{"name": "%s", "master": "%s", "load_x": %s, "load_y": %s}} \
      [string map {\\ \\\\} [$inst getName]] \
      [[$inst getMaster] getName] [spare_um [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
      [spare_um [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
  }
  if { [llength $revision] != 8 } {
    utl::error FLW 841 "the revision field has [llength $revision] cells, not 8"
  }
}

# widths of the spare masters
set widths {}
foreach name {sg13g2_tielo sg13g2_tiehi sg13g2_inv_1 sg13g2_inv_4 sg13g2_buf_1 sg13g2_buf_4 sg13g2_nand2_1 \
  sg13g2_nor2_1 sg13g2_and2_1 sg13g2_or2_1 sg13g2_xor2_1 sg13g2_mux2_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_sdfrbpq_1} {
  lappend widths [format {"%s": %s} $name [spare_um [[$db findMaster $name] getWidth]]]
}

set stream [open $work/input.json w]
puts $stream "\{\"reach\": $::env(SPARE_REACH), \"step\": $::env(SPARE_STEP),\
  \"row_step\": $::env(SPARE_ROW_STEP), \"band\": $::env(SPARE_ORDER_BAND),"
puts $stream "\"area\": \[[spare_um [expr { [$core yMin] + $band }]], [spare_um [expr { [$core yMax] - $band }]]\],"
puts $stream "\"widths\": {[join $widths {, }]},"
puts $stream "\"rows\": \[[join $rows ",\n"]\],"
puts $stream "\"obstacles\": \[[join $obstacles ",\n"]\],"
puts $stream "\"revision\": \[[join $revision ",\n"]\],"
puts $stream "\"cells\": \[[join $cells ",\n"]\]}"
close $stream
puts [exec python3 [file join [file dirname [info script]] spare_plan.py] $work/input.json $work/plan.txt]

# the plan into the database
# Cells and nets are kept from repair once they are connected.
set count 0
set kept {}
set kept_nets {}
set stream [open $work/plan.txt]
while { [gets $stream line] >= 0 } {
  set words [split $line]
  switch [lindex $words 0] {
    net {
      lappend kept_nets [odb::dbNet_create $block [lindex $words 1]]
    }
    cell {
      lassign $words kind name master x y orient
      set inst [odb::dbInst_create $block [$db findMaster $master] $name]
      $inst setOrient $orient
      $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
      $inst setPlacementStatus FIRM
      if { $master ne "sg13g2_sdfrbpq_1" } {
        lappend kept $inst
      }
      incr count
    }
    drive -
    tie {
      lassign $words kind name pin net
      [[$block findInst $name] findITerm $pin] connect [$block findNet $net]
    }
    move {
      lassign $words kind name x y orient
      set inst [$block findInst $name]
      $inst setOrient $orient
      $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
      $inst setPlacementStatus FIRM
    }
    default {
      utl::error FLW 842 "unread spare plan line: $line"
    }
  }
}
close $stream
global_connect
foreach inst $kept {
  $inst setDoNotTouch 1
}
foreach net $kept_nets {
  $net setDoNotTouch 1
}
puts "spares: $count cells in clusters"
