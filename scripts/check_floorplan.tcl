# floorplan and scan targets of a placed level
set failures 0

proc fail {text} {
  global failures
  puts "FAIL $text"
  incr failures
}

proc pass {text} {
  puts "pass $text"
}

proc check {condition text} {
  if {[uplevel 1 [list expr $condition]]} {
    pass $text
  } else {
    fail $text
  }
}

# A miss, a missing file or an unread line each end the run with status 1.
proc finish {} {
  global failures
  if {$failures} {
    puts "check_floorplan: $failures failed"
    exit 1
  }
  puts "check_floorplan: all passed"
  exit 0
}

# level (tile or top), placed database and flow settings
foreach name {CHECK_LEVEL CHECK_ODB CHECK_CONFIG} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
    finish
  }
}
set level $::env(CHECK_LEVEL)
if {$level ni {tile top}} {
  fail "CHECK_LEVEL is $level, not tile or top"
  finish
}
foreach file [list $::env(CHECK_ODB) $::env(CHECK_CONFIG)] {
  if {![file readable $file]} {
    fail "$file is missing"
    finish
  }
}

# flow settings
# Only assignments, comments and blank lines may stand in the file.
set settings [dict create]
set stream [open $::env(CHECK_CONFIG)]
set text [string map [list "\\\n" " "] [read $stream]]
close $stream
set number 0
foreach line [split $text "\n"] {
  incr number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[regexp {^(export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*(\?=|:=|\+=|=)\s*(.*)$} $line -> export name operator value]} {
    if {$operator eq "+="} {
      dict append settings $name " $value"
    } else {
      dict set settings $name [string trim $value]
    }
  } else {
    fail "$::env(CHECK_CONFIG): line $number is not read: $line"
  }
}

proc setting {name} {
  global settings
  if {![dict exists $settings $name]} {
    fail "setting $name is missing"
    return ""
  }
  dict get $settings $name
}

if {[catch {read_db $::env(CHECK_ODB)} message]} {
  fail "$::env(CHECK_ODB) is not read: $message"
  finish
}
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc um {value} {
  global dbu
  expr {double($value) / $dbu}
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# side of the die on which a port's pin lies
proc side {bterm} {
  global block
  set die [$block getDieArea]
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    return none
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set edges [list \
    west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
  set best none
  set nearest ""
  foreach {edge distance} $edges {
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      set best $edge
    }
  }
  if {$nearest > 2000} {
    return inside
  }
  return $best
}

proc pin_centre {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc ports_matching {pattern} {
  global block
  set found {}
  foreach bterm [$block getBTerms] {
    if {[regexp $pattern [$bterm getName]]} {
      lappend found $bterm
    }
  }
  return $found
}

proc ports_on {pattern sides} {
  set ports [ports_matching $pattern]
  if {![llength $ports]} {
    fail "no port matches $pattern"
    return
  }
  set wrong {}
  foreach bterm $ports {
    if {[side $bterm] ni $sides} {
      lappend wrong "[$bterm getName] ([side $bterm])"
    }
  }
  if {[llength $wrong]} {
    fail "[llength $wrong] of [llength $ports] ports matching $pattern off the $sides edge, such as [lindex $wrong 0]"
  } else {
    pass "[llength $ports] ports matching $pattern on the $sides edge"
  }
}

# every pin of one group west of every pin of another
proc west_of {west east text} {
  set left [lmap bterm [ports_matching $west] {lindex [pin_centre $bterm] 0}]
  set right [lmap bterm [ports_matching $east] {lindex [pin_centre $bterm] 0}]
  if {![llength $left] || ![llength $right]} {
    fail "$text: no port matches $west or $east"
    return
  }
  check {[tcl::mathfunc::max {*}$left] < [tcl::mathfunc::min {*}$right]} $text
}

# driver of a net through buffers and inverter pairs; NULL where an odd
# number of inverters stands between, or where nothing drives the net
proc driver_through_buffers {net} {
  set inverted 0
  while {1} {
    if {$net eq "NULL"} {
      return NULL
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [expr {$inverted ? "NULL" : $bterm}]
      }
    }
    set source NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source $iterm
      }
    }
    if {$source eq "NULL"} {
      return NULL
    }
    set inst [$source getInst]
    set cell [[$inst getMaster] getName]
    if {[string match sg13g2_inv_* $cell]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match sg13g2_buf_* $cell]} {
      return [expr {$inverted ? "NULL" : $source}]
    }
    set net [[$inst findITerm A] getNet]
  }
}

# routing layers and supply layers
proc layer_level {name} {
  set layer [[ord::get_db_tech] findLayer $name]
  if {$layer eq "NULL"} {
    fail "layer $name is not in the technology"
    return 0
  }
  $layer getRoutingLevel
}

proc supply_layers {} {
  global block
  set layers {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          lappend layers [[$box getTechLayer] getName]
        }
      }
    }
  }
  lsort -unique $layers
}

proc signal_wire_layers {} {
  global block
  set layers {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      foreach shape [$wire getShapes] {
        if {![$shape isVia]} {
          lappend layers [[$shape getTechLayer] getName]
        }
      }
    }
  }
  lsort -unique $layers
}

# macros of one cell, by name
proc macros_of {pattern} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc box_um {box} {
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

proc by_bottom {a b} {
  expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}
}

proc tile_macros {} {
  global block core
  set column [lsort -command by_bottom [macros_of RM_IHPSG13_2P_512x32*]]
  set tags [lsort -command by_bottom [macros_of RM_IHPSG13_2P_256x16*]]
  if {[llength $column] != 4 || [llength $tags] != 2} {
    fail "expected four 512x32 and two 256x16, found [llength $column] and [llength $tags]"
    return
  }
  pass "four 512x32 and two 256x16"
  foreach inst [concat $column $tags] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
      fail "[$inst getName] is not fixed ([$inst getPlacementStatus])"
    }
  }

  # column against the west edge, middle pair to the south, facing pairs
  set west [um [$core xMin]]
  set orients [lmap inst $column {$inst getOrient}]
  check {$orients eq {MX R0 MX R0}} "column orientations, south to north, are MX R0 MX R0 ($orients)"
  foreach inst $column {
    check {abs([um [[$inst getBBox] xMin]] - $west) < 0.01} "[$inst getName] stands against the west edge"
  }
  set roles [lmap inst $column {expr {[string match *middle* [$inst getName]] ? "middle" : [string match *reorder* [$inst getName]] ? "reorder" : "other"}}]
  check {$roles eq {middle middle reorder reorder}} "middle pair to the south of the reorder pair ($roles)"
  foreach {lower upper} $column {
    set channel [um [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]]
    check {$channel >= 90.0 && $channel <= 110.0} "pin channel of [$lower getName] and [$upper getName] is [format %.1f $channel] um (about 100)"
  }

  # tag pair beside the middle pair, pins towards its channel
  lassign $column middle_lower middle_upper
  lassign $tags tag_lower tag_upper
  set orients [lmap inst $tags {$inst getOrient}]
  check {$orients eq {MX R0}} "tag pair orientations, south to north, are MX R0 ($orients)"
  foreach inst $tags {
    check {[[$inst getBBox] xMin] > [[$middle_lower getBBox] xMax]} "[$inst getName] stands east of the column"
    check {[string match *middle* [$inst getName]]} "[$inst getName] belongs to a middle stage"
  }
  check {abs([[$tag_lower getBBox] yMax] - [[$middle_lower getBBox] yMax]) < 10} "lower tag macro's pins face the middle channel"
  check {abs([[$tag_upper getBBox] yMin] - [[$middle_upper getBBox] yMin]) < 10} "upper tag macro's pins face the middle channel"
}

# placeable area: rows, less the hard blockages that lie over them
proc placeable_area {} {
  global block
  set rows 0.0
  set boxes {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set rows [expr {$rows + [um [$box dx]] * [um [$box dy]]}]
    lappend boxes $box
  }
  set blocked 0.0
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    set area [$blockage getBBox]
    foreach box $boxes {
      set dx [expr {min([$area xMax], [$box xMax]) - max([$area xMin], [$box xMin])}]
      set dy [expr {min([$area yMax], [$box yMax]) - max([$area yMin], [$box yMin])}]
      if {$dx > 0 && $dy > 0} {
        set blocked [expr {$blocked + [um $dx] * [um $dy]}]
      }
    }
  }
  expr {$rows - $blocked}
}

proc cell_area {} {
  global block
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  return $area
}

# no cell within the keep-out of a macro
proc keepouts {distance} {
  global block dbu
  set margin [expr {round($distance * $dbu) - 1}]
  set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
  set inside 0
  set example ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set cell [$inst getBBox]
    foreach macro $macros {
      set box [$macro getBBox]
      if {[$cell xMax] > [$box xMin] - $margin && [$cell xMin] < [$box xMax] + $margin &&
          [$cell yMax] > [$box yMin] - $margin && [$cell yMin] < [$box yMax] + $margin} {
        incr inside
        set example "[$inst getName] by [$macro getName]"
        break
      }
    }
  }
  check {$inside == 0} "no cell within $distance um of a macro ($inside cells, such as $example)"
}

# scan chains, traced from each scan_out back to its scan_in
proc chains {count} {
  global block
  set flops {}
  set plain {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell [$master getName]
    # spare flops stand off the chains and the tree
    if {[string match spare_c* [$inst getName]]} {
      continue
    }
    if {[string match sg13g2_sdf* $cell]} {
      lappend flops $inst
    } elseif {[$master isSequential] && ![$master isBlock] && ![string match sg13g2_slgcp* $cell]} {
      lappend plain [$inst getName]
    }
  }
  check {[llength $plain] == 0} "every flop has scan ([llength $plain] without, such as [lindex $plain 0])"

  set scan_enable [$block findBTerm scan_en]
  set wrong 0
  foreach inst $flops {
    if {[driver_through_buffers [[$inst findITerm SCE] getNet]] ne $scan_enable} {
      incr wrong
    }
  }
  check {$wrong == 0} "every scan flop's SCE comes from scan_en ($wrong do not)"

  set seen [dict create]
  set lengths {}
  for {set c 0} {$c < $count} {incr c} {
    set scan_in [$block findBTerm "scan_in\[$c\]"]
    set scan_out [$block findBTerm "scan_out\[$c\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      fail "scan_in\[$c\] or scan_out\[$c\] is missing"
      continue
    }
    set length 0
    set source [driver_through_buffers [$scan_out getNet]]
    set last ""
    while {1} {
      if {$source eq $scan_in} {
        break
      }
      if {$source eq "NULL" || [$source getTypeName] ne "dbITerm" ||
          ![string match sg13g2_sdf* [[[$source getInst] getMaster] getName]] ||
          [[$source getMTerm] getName] ne "Q"} {
        set what [expr {$source eq "NULL" ? "nothing" : [$source getTypeName] eq "dbITerm" ? "[[$source getInst] getName]/[[$source getMTerm] getName]" : [$source getName]}]
        fail "chain $c breaks after $length flops at $what"
        set length -1
        break
      }
      set inst [$source getInst]
      if {$last eq ""} {
        set last [$inst getName]
      }
      if {[dict exists $seen [$inst getName]]} {
        fail "chain $c meets [$inst getName] a second time"
        set length -1
        break
      }
      dict set seen [$inst getName] $c
      incr length
      set source [driver_through_buffers [[$inst findITerm SCD] getNet]]
    }
    if {$length > 0} {
      pass "chain $c runs from scan_in\[$c\] to scan_out\[$c\] through $length flops"
      check {![regexp {first_stage} $last]} "chain $c does not end on a synchronizer's first stage ($last)"
    }
    lappend lengths $length
  }
  check {[dict size $seen] == [llength $flops]} "the chains hold all [llength $flops] scan flops ([dict size $seen])"
  if {[llength $lengths] == $count && [tcl::mathfunc::min {*}$lengths] > 0} {
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    check {$spread <= 2} "chain lengths $lengths differ by $spread flops at most 2"
  }
}

# clock port behind a clock net, through buffers and clock gates, or empty
# where another cell drives it
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [[$driver getMaster] getName]
    if {[string match sg13g2_slgcp* $cell]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match sg13g2_buf_* $cell]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# source of a scan net through buffers and the delay cells of hold repair
proc scan_source {net} {
  while {1} {
    set source [driver_through_buffers $net]
    if {$source eq "NULL" || [$source getTypeName] ne "dbITerm" ||
        ![string match sg13g2_dly* [[[$source getInst] getMaster] getName]]} {
      return $source
    }
    set net [[[$source getInst] findITerm A] getNet]
  }
}

# top scan chains, traced from each scan_out back through spine flops and
# through each tile from its scan_out to its scan_in
proc top_chains {} {
  global block
  set flops {}
  set plain {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell [$master getName]
    # spare flops stand off the chains and the tree
    if {[string match spare_c* [$inst getName]]} {
      continue
    }
    if {[string match sg13g2_sdf* $cell]} {
      lappend flops $inst
    } elseif {[$master isSequential] && ![$master isBlock] && ![string match sg13g2_slgcp* $cell]} {
      lappend plain [$inst getName]
    }
  }
  set example [expr {[llength $plain] ? ", such as [lindex $plain 0]" : ""}]
  check {[llength $flops] > 0 && [llength $plain] == 0} "every spine flop has scan ([llength $flops] with, [llength $plain] without$example)"

  set scan_enable [$block findBTerm scan_en]
  set wrong 0
  foreach inst $flops {
    if {[driver_through_buffers [[$inst findITerm SCE] getNet]] ne $scan_enable} {
      incr wrong
    }
  }
  check {$wrong == 0} "every spine scan flop's SCE comes from scan_en ($wrong do not)"

  set seen [dict create]
  set tile_chains [dict create]
  for {set c 0} {$c < 8} {incr c} {
    set scan_in [$block findBTerm "scan_in\[$c\]"]
    set scan_out [$block findBTerm "scan_out\[$c\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      fail "scan_in\[$c\] or scan_out\[$c\] is missing"
      continue
    }
    set spine 0
    set tiles {}
    set clocks {}
    set last ""
    set broken 0
    set source [scan_source [$scan_out getNet]]
    while {$source ne $scan_in} {
      if {$source eq "NULL" || [$source getTypeName] ne "dbITerm"} {
        set what [expr {$source eq "NULL" ? "nothing" : [$source getName]}]
        fail "chain $c breaks after $spine spine flops and [llength $tiles] tile chains at $what"
        set broken 1
        break
      }
      set inst [$source getInst]
      set cell [[$inst getMaster] getName]
      set pin [[$source getMTerm] getName]
      if {$cell eq "ebs_tile" && [regexp {^scan_out\[(\d+)\]$} $pin -> k]} {
        set key "[$inst getName]/$k"
        if {[dict exists $tile_chains $key]} {
          fail "chain $c meets chain $k of [$inst getName] a second time"
          set broken 1
          break
        }
        dict set tile_chains $key $c
        set tiles [linsert $tiles 0 $key]
        lappend clocks [clock_port [[$inst findITerm clk] getNet]]
        if {$last eq ""} {
          set last "[$inst getName]/$pin"
        }
        set source [scan_source [[$inst findITerm "scan_in\[$k\]"] getNet]]
      } elseif {[string match sg13g2_sdf* $cell] && $pin eq "Q"} {
        if {[dict exists $seen [$inst getName]]} {
          fail "chain $c meets [$inst getName] a second time"
          set broken 1
          break
        }
        dict set seen [$inst getName] $c
        incr spine
        lappend clocks [clock_port [[$inst findITerm CLK] getNet]]
        if {$last eq ""} {
          set last [$inst getName]
        }
        set source [scan_source [[$inst findITerm SCD] getNet]]
      } else {
        fail "chain $c breaks after $spine spine flops and [llength $tiles] tile chains at [$inst getName]/$pin ($cell)"
        set broken 1
        break
      }
    }
    if {$broken} {
      continue
    }
    set through [expr {[llength $tiles] ? "tile chains [join $tiles {, }]" : "no tile chain"}]
    pass "chain $c runs from scan_in\[$c\] to scan_out\[$c\] through $through and $spine spine flops"
    set expected [dict get {0 {u_tile0/0 u_tile0/1} 1 {u_tile0/2 u_tile0/3} 2 {u_tile1/0 u_tile1/1}
      3 {u_tile1/2 u_tile1/3} 4 {u_tile2/0 u_tile2/1} 5 {u_tile2/2 u_tile2/3 u_tile3/0}
      6 {u_tile3/1 u_tile3/2 u_tile3/3} 7 {}} $c]
    check {$tiles eq $expected} "chain $c passes the tile chains of its plan ([expr {[llength $expected] ? [join $expected {, }] : "none"}])"
    set kinds [lsort -unique $clocks]
    check {$kinds in {clk pclk}} "chain $c holds flops of one clock ([expr {[llength $kinds] ? $kinds : "none"}])"
    check {![regexp {first_stage} $last]} "chain $c does not end on a synchronizer's first stage ([expr {$last eq "" ? "no flop" : $last}])"
  }
  check {[dict size $seen] == [llength $flops]} "the chains hold all [llength $flops] spine scan flops, each once ([dict size $seen])"
  check {[dict size $tile_chains] == 16} "the chains pass through all 16 tile chains ([dict size $tile_chains])"
}

proc check_tile {} {
  global die_width die_height block core

  # settings
  set utilization [setting TILE_UTILIZATION]
  check {$utilization eq "0.62"} "TILE_UTILIZATION is 0.62 ($utilization)"
  check {[setting MAX_ROUTING_LAYER] eq "Metal5"} "signals end at Metal5 ([setting MAX_ROUTING_LAYER])"
  check {[setting MIN_ROUTING_LAYER] in {Metal1 Metal2}} "signals start at Metal1 or Metal2 ([setting MIN_ROUTING_LAYER])"
  check {[setting CORNERS] eq "slow fast"} "corners are slow and fast ([setting CORNERS])"

  # outline and utilization
  set placeable [placeable_area]
  set cells [cell_area]
  set used [expr {$cells / $placeable}]
  puts [format "tile: die %.2f x %.2f um, cells %.0f um2 over %.0f um2 placeable, %.1f%%" \
    $die_width $die_height $cells $placeable [expr {100 * $used}]]
  check {$used <= $utilization + 0.01} [format "utilization %.3f is at most %.2f" $used $utilization]
  check {$die_width <= 1237.875 && $die_height <= 1237.875} [format "outline %.2f x %.2f um within the tile's share of the die (1237.875 um)" $die_width $die_height]
  check {abs($die_width - $die_height) / $die_height < 0.1} "outline is near square"

  tile_macros
  keepouts 5.0

  # pin sides
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [side $bterm] in {none inside}} {
      fail "port [$bterm getName] has no pin on an edge"
    }
  }
  ports_on {^(rx|tx)[01]_} north
  west_of {^(rx|tx)0_} {^(rx|tx)1_} "chip-side port 0 lies west of port 1"
  ports_on {^(xs|xd|cr|vq)_(in|out)[01]\[} {east south}
  ports_on {^xs_(in|out)[01]\[} south
  ports_on {^(xd|cr|vq)_(in|out)[01]\[} east
  set far 0
  foreach bterm [ports_matching {^(xs|xd|cr|vq)_(in|out)[01]\[|^(slot_|asg_|cfg_|port_id|ev_|rst_n$|scan_|test_mode$)}] {
    lassign [pin_centre $bterm] x y
    if {[side $bterm] eq "south" && $die_width - $x > 500.0 || [side $bterm] eq "east" && $y > 500.0} {
      incr far
    }
  }
  check {$far == 0} "spine ports lie within 500 um of the south-east corner ($far do not)"
  ports_on {^clk$} south
  set clock [$block findBTerm clk]
  if {$clock ne "NULL"} {
    set x [lindex [pin_centre $clock] 0]
    check {abs($x - $die_width / 2) <= 1.0} [format "clk at %.2f um, the midpoint of the south edge" $x]
  }
  ports_on {^(slot_|asg_|cfg_|port_id|ev_|rst_n$|scan_|test_mode$)} south

  chains 4

  # layers
  set supply [supply_layers]
  check {"TopMetal1" in $supply && "TopMetal2" ni $supply} "the grid ends at TopMetal1 ($supply)"
  check {"Metal5" in $supply} "Metal5 straps cross the SRAMs"
  foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      fail "supply pin $name is missing"
      continue
    }
    set layers [lsort -unique [lmap pin [$bterm getBPins] {[[lindex [$pin getBoxes] 0] getTechLayer] getName}]]
    check {$layers eq "TopMetal1"} "supply pins of $name are on TopMetal1 ($layers)"
  }
  set signal [signal_wire_layers]
  set high [lmap layer $signal {expr {[layer_level $layer] > [layer_level Metal5] ? $layer : [continue]}}]
  check {![llength $high]} "no signal wire above Metal5 ($high)"
}

proc check_top {} {
  global die_width die_height block core

  check {[setting MAX_ROUTING_LAYER] eq "TopMetal1"} "signals end at TopMetal1 ([setting MAX_ROUTING_LAYER])"
  check {$die_width <= 2645.75 && $die_height <= 2645.75} [format "die %.2f x %.2f um within 2645.75 um square" $die_width $die_height]

  # tiles in a 2x2, mirrored so that their local east and south face the spine
  set tiles [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "ebs_tile" ? $inst : [continue]}}]
  if {[llength $tiles] != 4} {
    fail "expected four ebs_tile, found [llength $tiles]"
  } else {
    set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
    set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
    foreach inst $tiles {
      set box [$inst getBBox]
      set north [expr {[$box yMin] > $middle_y}]
      set east [expr {[$box xMin] > $middle_x}]
      set want [dict get {00 MX 01 R180 10 R0 11 MY} $north$east]
      check {[$inst getOrient] eq $want} "[$inst getName] is [$inst getOrient], as its quadrant asks ($want)"
    }
    set boxes [lmap inst $tiles {$inst getBBox}]
    set xs [lsort -integer -unique [lmap box $boxes {$box xMin}]]
    set west_tile [lindex [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $boxes] 0]
    set arm_x [um [expr {[lindex $xs end] - [$west_tile xMax]}]]
    set south_tile [lindex [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $boxes] 0]
    set ys [lsort -integer -unique [lmap box $boxes {$box yMin}]]
    set arm_y [um [expr {[lindex $ys end] - [$south_tile yMax]}]]
    check {$arm_x <= 166.0 && $arm_y <= 166.0} [format "spine arms %.1f and %.1f um wide, at most 166" $arm_x $arm_y]
  }

  # pins: the die edges of the plan
  ports_on {^(clk|rst_n|pclk|presetn|trig_.*|apb_.*|scan_.*|test_mode)$|^(trig_|apb_|scan_)} west
  ports_on {^(rx|tx)[0-3]_} north
  ports_on {^(rx|tx)[4-7]_} south
  foreach {low high} {0 1 1 2 2 3 4 5 5 6 6 7} {
    west_of "^(rx|tx)${low}_" "^(rx|tx)${high}_" "port $low lies west of port $high"
  }

  # scan outputs come from flops
  for {set c 0} {$c < 8} {incr c} {
    set scan_out [$block findBTerm "scan_out\[$c\]"]
    if {$scan_out eq "NULL"} {
      fail "scan_out\[$c\] is missing"
      continue
    }
    set source [driver_through_buffers [$scan_out getNet]]
    set flop [expr {$source ne "NULL" && [$source getTypeName] eq "dbITerm" && ([[[$source getInst] getMaster] isSequential] || [[[$source getInst] getMaster] getName] eq "ebs_tile")}]
    check {$flop} "scan_out\[$c\] is driven by a chain"
  }

  top_chains

  set supply [supply_layers]
  check {"TopMetal2" in $supply} "the grid reaches TopMetal2 ($supply)"
}

if {$level eq "top"} {
  check_top
} else {
  check_tile
}
finish
