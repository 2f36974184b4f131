# cell area of the tile by unit and by kind
# AREA_ODB names a database; AREA_NETLIST with AREA_LEFS reads a netlist
# instead, so that the synthesized and the routed tile are counted alike.
if {[info exists ::env(AREA_ODB)]} {
  read_db $::env(AREA_ODB)
} else {
  foreach lef $::env(AREA_LEFS) {
    read_lef $lef
  }
  read_verilog $::env(AREA_NETLIST)
  link_design $::env(AREA_TOP)
}
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc master_area {master} {
  global dbu
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# kind of a cell
# A scan flop counts as its plain twin under flops and the difference under
# scan, so that the scan swap shows as one column.
proc kind {inst} {
  set name [$inst getName]
  set cell [[$inst getMaster] getName]
  switch -glob -- $cell {
    sg13g2_fill_* - sg13g2_decap_* { return fill }
    sg13g2_antennanp { return antenna }
    sg13g2_tie* { return tie }
    sg13g2_slgcp* { return clock }
    sg13g2_dlygate* { return hold }
    sg13g2_sdfrbp* - sg13g2_dfrbp* { return flop }
  }
  if {[[$inst getMaster] isBlock]} {
    return macro
  }
  switch -glob -- $name {
    clkbuf_* - clkload* - sram_clock_* { return clock }
    hold* { return hold }
    scan_*_buffer_* { return scan }
    input* - output* { return port }
    load_slew* - max_cap* - max_length* - fanout* - wire* - rebuffer* - split* - remap* - gate_sizing* { return repair }
  }
  if {[string match sg13g2_buf_* $cell]} {
    return buffer
  }
  return logic
}

# unit of a named cell
proc named_unit {name} {
  if {[regexp {^\\?(u_[A-Za-z_]+[0-9]*)[.]} $name -> unit]} {
    return $unit
  }
  return ""
}

# unnamed cells take the unit of the cells that they drive, level by level
# back from the named ones, by majority of the cells reached first; the tile's
# port registers so fall to the unit that they feed
set unit [dict create]
set frontier {}
foreach inst [$block getInsts] {
  set k [kind $inst]
  if {$k eq "fill"} {
    continue
  }
  set u [named_unit [$inst getName]]
  if {$u ne ""} {
    dict set unit $inst $u
    lappend frontier $inst
  }
}
while {[llength $frontier]} {
  set votes [dict create]
  foreach inst $frontier {
    set u [dict get $unit $inst]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isClocked] && [[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set source [$driver getInst]
        if {[dict exists $unit $source]} {
          continue
        }
        dict set votes $source $u [expr {[dict exists $votes $source $u] ? [dict get $votes $source $u] + 1 : 1}]
      }
    }
  }
  set frontier {}
  dict for {source tally} $votes {
    set best ""
    set most 0
    dict for {u count} $tally {
      if {$count > $most} {
        set best $u
        set most $count
      }
    }
    dict set unit $source $best
    lappend frontier $source
  }
}

# area by unit and kind
set kinds {flop scan logic buffer port repair hold clock tie antenna}
set area [dict create]
set cells [dict create]
set masters [dict create]
foreach inst [$block getInsts] {
  set k [kind $inst]
  if {$k in {fill macro}} {
    continue
  }
  set u [expr {[dict exists $unit $inst] ? [dict get $unit $inst] : "tile"}]
  set master [$inst getMaster]
  set cell [$master getName]
  set a [master_area $master]
  if {$k eq "flop"} {
    set plain [$db findMaster [regsub {^sg13g2_sdf} $cell sg13g2_df]]
    set flop_area [master_area $plain]
    dict incr cells "$u flop"
    dict set area $u flop [expr {[dict exists $area $u flop] ? [dict get $area $u flop] + $flop_area : $flop_area}]
    if {$a > $flop_area} {
      dict set area $u scan [expr {[dict exists $area $u scan] ? [dict get $area $u scan] + $a - $flop_area : $a - $flop_area}]
    }
  } else {
    dict incr cells "$u $k"
    dict set area $u $k [expr {[dict exists $area $u $k] ? [dict get $area $u $k] + $a : $a}]
  }
  dict set masters $cell [expr {[dict exists $masters $cell] ? [dict get $masters $cell] + $a : $a}]
}

puts [format "%-16s %9s %8s %9s %8s %8s %8s %8s %8s %6s %6s %10s %7s" unit {*}$kinds total flops]
set totals [dict create]
foreach u [lsort [dict keys $area]] {
  set line [format "%-16s" $u]
  set sum 0.0
  foreach k $kinds {
    set a [expr {[dict exists $area $u $k] ? [dict get $area $u $k] : 0.0}]
    append line [format " %8.0f" $a]
    set sum [expr {$sum + $a}]
    dict set totals $k [expr {[dict exists $totals $k] ? [dict get $totals $k] + $a : $a}]
  }
  set flops [expr {[dict exists $cells "$u flop"] ? [dict get $cells "$u flop"] : 0}]
  puts "$line [format { %9.0f %7d} $sum $flops]"
}
set line [format "%-16s" total]
set sum 0.0
foreach k $kinds {
  append line [format " %8.0f" [dict get $totals $k]]
  set sum [expr {$sum + [dict get $totals $k]}]
}
puts "$line [format { %9.0f} $sum]"

puts ""
puts "area by master"
foreach {cell a} [lsort -stride 2 -index 1 -real -decreasing $masters] {
  puts [format "%-24s %10.0f" $cell $a]
}
