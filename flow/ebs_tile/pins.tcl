# tile pins
source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [tile_plan::microns [$die dx]]
set die_height [tile_plan::microns [$die dy]]
set corner_reach 500.0
set edge_clearance 10.0

# one pin a step along an edge, starting at the given offset
# A pin's location is its centre, half its 0.72 um length inside the edge.
proc place_along {pins edge start step} {
  upvar die_width die_width die_height die_height
  set layer [expr {$edge in {north south} ? "Metal4" : "Metal3"}]
  set at $start
  foreach pin $pins {
    switch $edge {
      north { set location [list $at [expr {$die_height - 0.36}]] }
      south { set location [list $at 0.36] }
      east { set location [list [expr {$die_width - 0.36}] $at] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
    set at [expr {$at + $step}]
  }
}

# largest step on the layer's track pitch that fits the pins in a span
proc step_for {count span pitch most} {
  set step [expr {floor($span / $count / $pitch) * $pitch}]
  if {$step < $pitch} {
    error "pins: $count pins do not fit in $span um"
  }
  expr {min($step, $most)}
}

set ports [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]]
set groups [dict create]
foreach port $ports {
  switch -regexp -matchvar match -- $port {
    {^(rx|tx)([01])_} { dict lappend groups chip[lindex $match 2] $port }
    {^(xs_in|xs_out)[01]\[} { dict lappend groups spine_south $port }
    {^(xd_in|xd_out|cr_in|cr_out|vq_in|vq_out)[01]\[} { dict lappend groups spine_east $port }
    {^clk$} { dict lappend groups clock $port }
    {^(slot_|asg_|cfg_|port_id|ev_|rst_n$|scan_|test_mode$)} { dict lappend groups south $port }
    default { error "pins: port $port belongs to no pin group" }
  }
}

# chip side, each port centred on its half of the north edge
foreach p {0 1} {
  set pins [dict get $groups chip$p]
  set step [step_for [llength $pins] [expr {$die_width / 2 - 2 * $edge_clearance}] 0.48 3.84]
  set centre [expr {$die_width * (1 + 2 * $p) / 4}]
  place_along $pins north [tile_plan::snap [expr {$centre - $step * [llength $pins] / 2}] 0.48] $step
}

# Each crossbar keeps its pins on one edge, so that its wires cross one arm
# into the hub and none turns round the tile's inner corner: the spread
# crossbar on the south edge, which faces the horizontal arm in every
# placement, and the deliver crossbar, the credits and the queue status on
# the east edge, which faces the vertical arm. The horizontal arm also
# carries the assignment, configuration, event and test wires, so the
# returns go to the vertical arm. Every spine pin stays within
# 500 um of the inner corner, the crossbar pins nearest to it, the
# assignment, configuration, event and test pins beyond them.

# spine, south edge
set pins [concat [dict get $groups south] [dict get $groups spine_south]]
set step [step_for [llength $pins] [expr {$corner_reach - $edge_clearance}] 0.48 2.4]
set start [tile_plan::snap [expr {$die_width - $edge_clearance - $step * [llength $pins]}] 0.48]
place_along $pins south $start $step

# spine, east edge
set pins [dict get $groups spine_east]
set step [step_for [llength $pins] [expr {$corner_reach - $edge_clearance}] 0.42 2.1]
place_along $pins east [tile_plan::snap $edge_clearance 0.42] $step

# clock at the midpoint of the south edge
set middle [tile_plan::snap [expr {$die_width / 2}] 0.48]
place_along [dict get $groups clock] south $middle 0.0
