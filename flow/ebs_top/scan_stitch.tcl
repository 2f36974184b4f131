# spine scan chains by location, after the first global placement
set block [ord::get_db_block]
set db [ord::get_db]

# tile chain length
# The tile cuts its flops into four chains of equal length, so the count of
# flops in its netlist gives the length that each tile chain adds.
if {![info exists ::env(SCAN_TILE_NETLIST)] || ![file readable $::env(SCAN_TILE_NETLIST)]} {
  error "scan_stitch: SCAN_TILE_NETLIST does not name a readable tile netlist"
}
set stream [open $::env(SCAN_TILE_NETLIST)]
set tile_flops [regexp -all -line {^\s*sg13g2_s?df\w*\s} [read $stream]]
close $stream
if {!$tile_flops} {
  error "scan_stitch: no flops in $::env(SCAN_TILE_NETLIST)"
}
set tile_chain [expr {$tile_flops / 4.0}]

# clock source port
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

# scan flops by clock
set domain [dict create]
set flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {$port ni {clk pclk}} {
    error "scan_stitch: clock of [$inst getName] comes from neither clk nor pclk"
  }
  dict set domain $inst $port
  lappend flops $inst
}
if {![llength $flops]} {
  error "scan_stitch: no scan flops in the spine"
}

# synchronizer pairs
# A synchronizer's second stage always follows its first, so no chain ends on
# a first stage.
set stages [dict create]
foreach inst $flops {
  if {[regexp {^(.*)\.(first_stage|q)(\$.*)?$} [$inst getName] -> owner stage]} {
    dict set stages $owner $stage $inst
  }
}
set follower [dict create]
dict for {owner pair} $stages {
  if {![dict exists $pair first_stage]} {
    continue
  }
  if {![dict exists $pair q]} {
    error "scan_stitch: no second stage for $owner.first_stage"
  }
  set first [dict get $pair first_stage]
  set second [dict get $pair q]
  if {[dict get $domain $first] ne [dict get $domain $second]} {
    error "scan_stitch: the stages of $owner have different clocks"
  }
  dict set follower $first $second
}

# stitching units
set seconds [dict values $follower]
set units [dict create clk {} pclk {}]
foreach inst $flops {
  if {$inst in $seconds} {
    continue
  }
  set members [list $inst]
  if {[dict exists $follower $inst]} {
    lappend members [dict get $follower $inst]
  }
  lassign [[lindex $members 0] getLocation] x y
  lassign [[lindex $members end] getLocation] end_x end_y
  dict lappend units [dict get $domain $inst] [list $x $y $end_x $end_y $members]
}

# chain starts
# Clock chains 0 to 4 go on from the second of the two tile chains that each
# one holds, chain 5 from tile 3's first chain after tile 2's last two, and
# chain 6 from the last of tile 3's other three; chain 7 starts at its port.
set starts {}
set tile_lengths {}
for {set c 0} {$c < 5} {incr c} {
  lappend starts [[$block findInst u_tile[expr {$c / 2}]] findITerm "scan_out\[[expr {2 * ($c % 2) + 1}]\]"]
  lappend tile_lengths [expr {2 * $tile_chain}]
}
lappend starts [[$block findInst u_tile3] findITerm "scan_out\[0\]"]
lappend tile_lengths [expr {3 * $tile_chain}]
lappend starts [[$block findInst u_tile3] findITerm "scan_out\[3\]"]
lappend tile_lengths [expr {3 * $tile_chain}]
set start_points {}
foreach iterm $starts {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    error "scan_stitch: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no pin shape"
  }
  lappend start_points [list $x $y]
}

# shares of the clock chains
# Each spine flop in turn goes to the shortest clock chain, so chains 5 and 6,
# which already hold three tile chains, take spine flops only once the others
# reach them.
set shares [lrepeat 7 0]
set totals $tile_lengths
set clock_flops 0
foreach unit [dict get $units clk] {
  incr clock_flops [llength [lindex $unit 4]]
}
for {set i 0} {$i < $clock_flops} {incr i} {
  set shortest 0
  for {set c 1} {$c < 7} {incr c} {
    if {[lindex $totals $c] < [lindex $totals $shortest]} {
      set shortest $c
    }
  }
  lset shares $shortest [expr {[lindex $shares $shortest] + 1}]
  lset totals $shortest [expr {[lindex $totals $shortest] + 1}]
}

# sectors around the spine's centre
# The clock flops are swept anticlockwise round the centre of the cross and cut
# into the shares, the chains taken in the order of their first pins' angles.
# The sweep starts at the one of 72 angles that keeps the flops nearest the
# first pin of their chain.
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2.0}]
proc angle {x y centre_x centre_y} {
  set turn [expr {2 * acos(-1)}]
  expr {fmod(atan2($y - $centre_y, $x - $centre_x) + $turn, $turn)}
}
set chain_order {}
for {set c 0} {$c < 7} {incr c} {
  lappend chain_order [list [angle {*}[lindex $start_points $c] $centre_x $centre_y] $c]
}
set chain_order [lmap item [lsort -real -index 0 $chain_order] {lindex $item 1}]
set swept {}
foreach unit [dict get $units clk] {
  lappend swept [list [angle {*}[lrange $unit 0 1] $centre_x $centre_y] $unit]
}
set swept [lsort -real -index 0 $swept]

proc sectors {swept first chain_order shares} {
  set sectors [dict create]
  set count [llength $swept]
  set index 0
  foreach c $chain_order {
    set taken 0
    set members {}
    while {$taken < [lindex $shares $c] && $index < $count} {
      set unit [lindex $swept [expr {($first + $index) % $count}] 1]
      lappend members $unit
      incr taken [llength [lindex $unit 4]]
      incr index
    }
    dict set sectors $c $members
  }
  return $sectors
}

set best_cost ""
for {set step 0} {$step < 72} {incr step} {
  set from [expr {$step * acos(-1) / 36}]
  set first 0
  while {$first < [llength $swept] && [lindex $swept $first 0] < $from} {
    incr first
  }
  set trial [sectors $swept $first $chain_order $shares]
  set cost 0.0
  dict for {c members} $trial {
    lassign [lindex $start_points $c] x y
    foreach unit $members {
      set cost [expr {$cost + abs([lindex $unit 0] - $x) + abs([lindex $unit 1] - $y)}]
    }
  }
  if {$best_cost eq "" || $cost < $best_cost} {
    set best_cost $cost
    set best_sectors $trial
  }
}

# nearest-unit order
proc nearest_order {units x y} {
  set order {}
  while {[llength $units]} {
    set best 0
    set best_distance ""
    set index 0
    foreach unit $units {
      set distance [expr {abs([lindex $unit 0] - $x) + abs([lindex $unit 1] - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set unit [lindex $units $best]
    set units [lreplace $units $best $best]
    lappend order $unit
    lassign $unit start_x start_y x y
  }
  return $order
}

# 2-opt passes over the nearest-unit order
# The nearest-unit order leaves a few far units to the end of a chain; reversing
# any stretch whose ends then join shorter takes those long hops out.
proc untangle {order x y} {
  set points [list [list $x $y]]
  foreach unit $order {
    lappend points [lrange $unit 0 1]
  }
  set count [llength $points]
  for {set pass 0} {$pass < 20} {incr pass} {
    set improved 0
    for {set i 1} {$i < $count - 1} {incr i} {
      lassign [lindex $points [expr {$i - 1}]] ax ay
      lassign [lindex $points $i] bx by
      set before [expr {abs($bx - $ax) + abs($by - $ay)}]
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        lassign [lindex $points $j] cx cy
        set gain [expr {$before - abs($cx - $ax) - abs($cy - $ay)}]
        if {$j + 1 < $count} {
          lassign [lindex $points [expr {$j + 1}]] dx dy
          set gain [expr {$gain + abs($dx - $cx) + abs($dy - $cy) - abs($dx - $bx) - abs($dy - $by)}]
        }
        if {$gain > 0} {
          set points [lreplace $points $i $j {*}[lreverse [lrange $points $i $j]]]
          set order [lreplace $order [expr {$i - 1}] [expr {$j - 1}] {*}[lreverse [lrange $order [expr {$i - 1}] [expr {$j - 1}]]]]
          lassign [lindex $points $i] bx by
          set before [expr {abs($bx - $ax) + abs($by - $ay)}]
          set improved 1
        }
      }
    }
    if {!$improved} {
      break
    }
  }
  return $order
}

# output net, made if open
proc output_net {block iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# The RTL ties scan_out low: take the tie off the net, through any port buffer,
# before the chain drives it.
proc free_port_net {port} {
  set net [$port getNet]
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return $net
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $cell]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_tie* $cell]} {
      $driver disconnect
      odb::dbInst_destroy $inst
      return $net
    } else {
      error "scan_stitch: [$port getName] is driven by [$inst getName] ($cell)"
    }
  }
}

# stitch
set buffer_master [$db findMaster sg13g2_buf_2]
for {set c 0} {$c < 8} {incr c} {
  if {$c < 7} {
    set net [output_net $block [lindex $starts $c]]
    lassign [lindex $start_points $c] x y
    set units_in_order [untangle [nearest_order [dict get $best_sectors $c] $x $y] $x $y]
    set start "[[[lindex $starts $c] getInst] getName]/[[[lindex $starts $c] getMTerm] getName]"
    set tile_part [expr {round([lindex $tile_lengths $c])}]
  } else {
    set scan_in [$block findBTerm "scan_in\[7\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[7\]"]
      $scan_in connect $net
    }
    set pin [$scan_in getBBox]
    set units_in_order [untangle [nearest_order [dict get $units pclk] [$pin xCenter] [$pin yCenter]] [$pin xCenter] [$pin yCenter]]
    set start "scan_in\[7\]"
    set tile_part 0
  }
  set chain [concat {*}[lmap unit $units_in_order {lindex $unit 4}]]
  foreach inst $chain {
    [$inst findITerm SCD] connect $net
    set net [output_net $block [$inst findITerm Q]]
  }

  set scan_out [$block findBTerm "scan_out\[$c\]"]
  if {$scan_out eq "NULL"} {
    error "scan_stitch: scan_out\[$c\] is missing"
  }
  set port_net [free_port_net $scan_out]
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$c"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $port_net
  if {[llength $chain]} {
    set ends "first [[lindex $chain 0] getName], last [[lindex $chain end] getName]"
    $buffer setLocation {*}[[lindex $chain end] getLocation]
  } elseif {$c < 7} {
    set ends "no spine flop"
    $buffer setLocation {*}[lindex $start_points $c]
  } else {
    set ends "no spine flop"
    $buffer setLocation [$pin xCenter] [$pin yCenter]
  }
  $buffer setPlacementStatus PLACED
  set after [expr {$tile_part ? " after about $tile_part tile flops" : ""}]
  puts "scan_stitch: chain $c from $start: [llength $chain] spine flops$after, [expr {$tile_part + [llength $chain]}] in all, $ends"
}
global_connect
