set usage {usage: RESET_ODB=top.odb [RESET_SYNC_PATTERN=*u_release_sync.q*] openroad -no_init -exit scripts/reset_reach.tcl
       For each reset branch of the routed top, the distance from its release synchronizer's second stage to
       the reset pins that it drives, through buffers, inverters and the test-mode multiplexer: the registers'
       reset pins, and for a branch that feeds a tile, the tile's rst_n pin. Fails when the database cannot
       be read, no branch is found, or a branch reaches no reset pin.}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

proc fail {text} {
  puts "ERROR $text"
  puts "FAIL reset_reach: could not measure"
  exit 1
}

set odb [setting RESET_ODB ""]
if {$odb eq "" || ![file readable $odb]} { puts $usage; fail "missing database '$odb'" }
if {[catch { read_db $odb } error]} { fail $error }
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set pattern [setting RESET_SYNC_PATTERN {*u_release_sync.q*}]
set reset_pins {RESET_B}
set tile_master [setting RESET_TILE_MASTER ebs_tile]

proc centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc is_register {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getName] eq "CLK"} { return 1 }
  }
  return 0
}

# the second stage of each branch's release synchronizer
set stages {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match $pattern $name]} continue
  if {![is_register [$inst getMaster]]} continue
  lappend stages $inst
}
if {![llength $stages]} { fail "no register matches $pattern" }

set branches 0
set overall_min ""
set overall_max ""
foreach stage [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $stages] {
  set origin [centre [$stage findITerm Q]]
  set seen {}
  set sinks {}
  set front [list [[$stage findITerm Q] getNet]]
  set depth 0
  while {[llength $front] && $depth < 32} {
    set next {}
    foreach net $front {
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {[$master getName] eq $tile_master} {
          lappend sinks [list [$inst getName]/$pin [centre $iterm]]
        } elseif {[is_register $master]} {
          if {$pin in $reset_pins} { lappend sinks [list [$inst getName]/$pin [centre $iterm]] }
        } else {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
          }
        }
      }
    }
    set front $next
    incr depth
  }
  if {![llength $sinks]} { fail "[$stage getName] reaches no reset pin" }
  set distances {}
  foreach sink $sinks {
    lassign [lindex $sink 1] x y
    lappend distances [expr {(abs($x - [lindex $origin 0]) + abs($y - [lindex $origin 1])) / $units}]
  }
  set low [tcl::mathfunc::min {*}$distances]
  set high [tcl::mathfunc::max {*}$distances]
  set tiles [llength [lsearch -all [lmap sink $sinks { lindex $sink 0 }] */rst_n]]
  puts [format "BRANCH %-48s %5d reset pins, %d tile pins, %8.1f to %8.1f um" [$stage getName] [llength $sinks] $tiles $low $high]
  incr branches
  set overall_min [expr {$overall_min eq "" ? $low : min($overall_min, $low)}]
  set overall_max [expr {$overall_max eq "" ? $high : max($overall_max, $high)}]
}
puts [format "FIGURE reset_branches %d" $branches]
puts [format "FIGURE reset_reach_um %.1f to %.1f" $overall_min $overall_max]
puts "PASS reset_reach: $branches branches measured"
exit 0
