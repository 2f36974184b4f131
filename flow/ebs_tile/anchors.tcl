# registers held beside their pins during the global placement
# The scan stitching frees them again for legalizing.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set reach [expr {round(60.0 * $dbu)}]

proc is_flop {inst} {
  string match sg13g2_sdf* [[$inst getMaster] getName]
}

# buffers, and the inverter behind a register that resets to 1, which
# synthesis builds as a flop with a clear pin holding the complement
proc is_repeater {inst} {
  set cell [[$inst getMaster] getName]
  expr {[string match sg13g2_buf_* $cell] || [string match sg13g2_inv_* $cell]}
}

proc repeater_output {inst} {
  set output [$inst findITerm X]
  if {$output eq "NULL"} {
    set output [$inst findITerm Y]
  }
  $output getNet
}

# registers that a net feeds, through repeaters; "other" for any other load
proc registers_after {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      lappend found {*}[registers_after [repeater_output $inst]]
    } elseif {[is_flop $inst] && [[$iterm getMTerm] getName] eq "D"} {
      lappend found $inst
    } else {
      lappend found other
    }
  }
  return $found
}

# the register that drives a net, through repeaters
proc register_before {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      return [register_before [[$inst findITerm A] getNet]]
    }
    if {[is_flop $inst] && [[$iterm getMTerm] getName] eq "Q"} {
      return $inst
    }
  }
  return ""
}

# rows with their taken spans: macros, hard blockages and cells placed here
set rows {}
foreach row [$block getRows] {
  lappend rows [list [[$row getBBox] yMin] $row]
}
set rows [lsort -integer -index 0 $rows]
set obstacles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend obstacles [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend obstacles [$blockage getBBox]
  }
}
set taken [dict create]
set index 0
foreach entry $rows {
  set box [[lindex $entry 1] getBBox]
  foreach obstacle $obstacles {
    if {[$obstacle yMin] < [$box yMax] && [$obstacle yMax] > [$box yMin]} {
      dict lappend taken $index [list [$obstacle xMin] [$obstacle xMax]]
    }
  }
  incr index
}

# free place for a cell of the given width in a row, nearest to x
proc free_place {index row x width} {
  upvar taken taken
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set low [$box xMin]
  set high [expr {[$box xMax] - $width}]
  set spans [expr {[dict exists $taken $index] ? [dict get $taken $index] : {}}]
  set candidates [list [expr {min(max($x, $low), $high)}]]
  foreach span $spans {
    lappend candidates [lindex $span 1] [expr {[lindex $span 0] - $width}]
  }
  set best ""
  foreach candidate $candidates {
    set candidate [expr {$low + (($candidate - $low) / $site) * $site}]
    if {$candidate < $low || $candidate > $high} {
      continue
    }
    set clear 1
    foreach span $spans {
      if {$candidate < [lindex $span 1] && $candidate + $width > [lindex $span 0]} {
        set clear 0
        break
      }
    }
    if {$clear && ($best eq "" || abs($candidate - $x) < abs($best - $x))} {
      set best $candidate
    }
  }
  return $best
}

# holds a register in the free place nearest to a point, within reach
proc hold_near {inst x y} {
  upvar taken taken rows rows reach reach
  set width [[$inst getMaster] getWidth]
  set ranked {}
  set index 0
  foreach entry $rows {
    set box [[lindex $entry 1] getBBox]
    set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$distance <= $reach} {
      lappend ranked [list $distance $index [lindex $entry 1]]
    }
    incr index
  }
  set best ""
  foreach entry [lsort -integer -index 0 $ranked] {
    lassign $entry distance index row
    set at [free_place $index $row [expr {$x - $width / 2}] $width]
    if {$at eq ""} {
      continue
    }
    set cost [expr {$distance + abs($at + $width / 2 - $x)}]
    if {$cost <= $reach && ($best eq "" || $cost < [lindex $best 0])} {
      set best [list $cost $index $row $at]
    }
  }
  if {$best eq ""} {
    puts "anchors: no room near ($x, $y) for [$inst getName]"
    return 0
  }
  lassign $best cost index row at
  $inst setOrient [$row getOrient]
  $inst setLocation $at [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
  dict lappend taken $index [list $at [expr {$at + $width}]]
  return 1
}

# anchors: register, and the point of its pin
set anchors {}

# port registers at their pins
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] eq "clk"} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || ![llength [$bterm getBPins]]} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    set inst [registers_after $net]
    if {[llength $inst] != 1 || $inst eq "other"} {
      continue
    }
  } else {
    set inst [register_before $net]
    if {$inst eq ""} {
      continue
    }
  }
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  lappend anchors [list $inst [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]]
}
set ports [llength $anchors]

# SRAM read data capture registers at their data pins
# Read data has about 0.3 ns left after the access at the slow corner.
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  foreach iterm [$macro getITerms] {
    if {![string match {B_DOUT*} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set inst [registers_after [$iterm getNet]]
    if {[llength $inst] != 1 || $inst eq "other"} {
      continue
    }
    set pin [$iterm getBBox]
    lappend anchors [list $inst [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]]
  }
}

set held 0
foreach anchor [lsort -integer -index 1 [lsort -integer -index 2 $anchors]] {
  lassign $anchor inst x y
  if {[$inst getPlacementStatus] ne "FIRM"} {
    incr held [hold_near $inst $x $y]
  }
}
puts "anchors: $held of [llength $anchors] registers held beside their pins ($ports at ports, [expr {[llength $anchors] - $ports}] at SRAM data pins)"
