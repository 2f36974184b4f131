# SRAM clock advance
# Each SRAM's clock pins leave the register tree and hang on an earlier net of
# it through a driver of their own, placed beside that net's driver, so that
# the macro is clocked ahead of the mean register arrival. The advance gains
# the read path and the input hold, and costs the address setup; it counts
# against the skew limit, so it stays at or under 0.3 ns at both corners.
# The window is set on placement estimates, and the routed advance comes out
# up to 0.15 ns larger in flat timing, so the window lies that much below the
# limit.
set advance_target 0.10
set advance_least 0.04
set advance_most 0.14
set reach 600.0
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# arrival of the rising clock edge at a pin, midway between early and late
# Returns the polarity too: r where the pin rises with clk, f where it falls.
proc clock_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 4 $pin}
  foreach sense {r f} {
    if {[regexp "\\(clk \\^\\) $sense (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
      return [list [expr {($early + $late) / 2}] $sense]
    }
  }
  return {}
}

proc register_mean {scene} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      continue
    }
    set arrival [clock_arrival [get_full_name $pin] $scene]
    if {[llength $arrival]} {
      set sum [expr {$sum + [lindex $arrival 0]}]
      incr count
    }
  }
  expr {$sum / $count}
}

# The library's fanout limit of 8 holds on the tree's nets too.
set fanout_limit 8

proc loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set scenes [lmap scene [sta::scenes] {$scene name}]
set slow [lindex $scenes 0]
set means {}
foreach scene $scenes {
  lappend means [register_mean $scene]
}
set target [expr {[lindex $means 0] - $advance_target}]

# tap candidates: outputs of the tree's drivers, with their arrival and place
# Only nets of the free clk tree qualify: a net behind a clock gate has the
# same kind of name and may arrive early too, but would gate the macro's clock.
set candidates {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![regexp {^clknet_(leaf_)?[0-9]+_clk$} [$net getName]]} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    continue
  }
  set inst [$driver getInst]
  set arrival [clock_arrival "[$inst getName]/[[$driver getMTerm] getName]" $slow]
  if {![llength $arrival]} {
    continue
  }
  lappend candidates [list $net $inst {*}$arrival]
}

# a driver of its own from the tap net to a macro's clock pins
proc hang {macro clock_pins tap sense x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster [expr {$sense eq "r" ? "sg13g2_buf_4" : "sg13g2_inv_4"}]]
  set name "sram_clock_[string map {. _} [$macro getName]]"
  set driver [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$driver findITerm A] connect $tap
  [$driver findITerm [expr {$sense eq "r" ? "X" : "Y"}]] connect $net
  foreach iterm $clock_pins {
    $iterm disconnect
    $iterm connect $net
  }
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
  return $driver
}

proc unhang {driver clock_pins old_nets} {
  set net [[lindex $clock_pins 0] getNet]
  foreach iterm $clock_pins old_net $old_nets {
    $iterm disconnect
    $iterm connect $old_net
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
}

# advance of a macro's clock pins on the mean register arrival, at each corner
proc advances {macro clock_pins scenes means} {
  estimate_parasitics -placement
  set pin [$macro getName]/[[[lindex $clock_pins 0] getMTerm] getName]
  lmap scene $scenes mean $means {expr {$mean - [lindex [clock_arrival $pin $scene] 0]}}
}

# one driver for each macro, on the tap that comes nearest the target
# A new driver and its wire add about 0.15 ns after the tap's own arrival.
# The forty taps nearest that estimate are each timed and undone, and the one
# closest to the target within the window is kept.
set tapped 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set clock_pins {}
  set old_nets {}
  foreach iterm [$macro getITerms] {
    if {[string match {[AB]_CLK} [[$iterm getMTerm] getName]]} {
      lappend clock_pins $iterm
      lappend old_nets [$iterm getNet]
    }
  }
  lassign [centre [[lindex $clock_pins 0] getBBox]] pin_x pin_y

  set ranked {}
  foreach candidate $candidates {
    lassign $candidate net inst arrival sense
    lassign [centre [$inst getBBox]] x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    if {$net in $old_nets || $distance > $reach || [loads $net] >= $fanout_limit} {
      continue
    }
    set predicted [expr {$arrival + 0.15 + $distance * 0.0002}]
    lappend ranked [list [expr {abs($predicted - $target)}] $net $sense $x $y]
  }

  set best ""
  foreach choice [lrange [lsort -real -index 0 $ranked] 0 39] {
    lassign $choice estimate tap sense x y
    set driver [hang $macro $clock_pins $tap $sense $x $y]
    set advance [advances $macro $clock_pins $scenes $means]
    unhang $driver $clock_pins $old_nets
    set gap [expr {abs([lindex $advance 0] - $advance_target)}]
    if {[lindex $advance 0] >= $advance_least && [tcl::mathfunc::max {*}$advance] <= $advance_most &&
        ($best eq "" || $gap < [lindex $best 0])} {
      set best [list $gap $tap $sense $x $y]
    }
  }
  if {$best eq ""} {
    utl::error FLW 911 "sram_clock: no tap within $reach um gives [$macro getName] an advance between $advance_least and $advance_most ns"
  }
  lassign $best gap tap sense x y
  hang $macro $clock_pins $tap $sense $x $y
  set advance [advances $macro $clock_pins $scenes $means]
  puts [format "sram_clock: %s tapped on %s, advance %s ns (%s)" [$macro getName] [$tap getName] \
    [join [lmap value $advance {format %.3f $value}] " and "] [join $scenes " and "]]
  incr tapped
}
puts "sram_clock: $tapped SRAMs tapped ahead of the register tree"
foreach scene $scenes {
  puts [format "sram_clock: mean register arrival at %s %.3f ns" $scene [register_mean $scene]]
}
