source $::env(SCRIPTS_DIR)/util.tcl
source $::env(ECO_ROUTE_TCL)

proc step { name } {
  if { [info exists ::step_name] } {
    puts [format "eco: %-16s %6.1f s" $::step_name [expr { ([clock milliseconds] - $::step_start) / 1000.0 }]]
  }
  set ::step_name $name
  set ::step_start [clock milliseconds]
}

# released top, with sign-off's parasitics
step read
read_db $::env(ECO_START)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner [glob $::env(ECO_PARASITICS)/${corner}_*.spef]
}
set block [ord::get_db_block]
set reports $::env(ECO_REPORTS)
file mkdir $reports

step timing_before
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
set flags [get_pins u_counters.gen_port*.error_flag*/D]
report_checks -to $flags -path_delay max -group_path_count 8 -corner slow -format end > $reports/flags_setup_before.rpt
report_checks -to $flags -path_delay min -group_path_count 8 -corner fast -format end > $reports/flags_hold_before.rpt

# the map of the change onto spare cells
step map
set sets {}
set revisions {}
set input [open $::env(ECO_MAP)]
while { [gets $input line] >= 0 } {
  if { [string match "#*" $line] || [string trim $line] eq "" } {
    continue
  }
  switch [lindex $line 0] {
    set { lappend sets [lrange $line 1 end] }
    revision { lappend revisions [lrange $line 1 end] }
    default { error "eco: unknown line in $::env(ECO_MAP): $line" }
  }
}
close $input

# The settings of the flow's global route hold for the incremental route too.
# No cell moves, so the fillers stay.
step route_setup
source $::env(FASTROUTE_TCL)
global_route -start_incremental -allow_congestion

proc only_inst { pattern } {
  set insts {}
  foreach inst [$::block getInsts] {
    if { [string match $pattern [string map {\\ ""} [$inst getName]]] } {
      lappend insts $inst
    }
  }
  if { [llength $insts] != 1 } {
    error "eco: [llength $insts] cells match $pattern"
  }
  return [lindex $insts 0]
}

proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
  error "eco: [$inst getName] drives no net"
}

# A spare is free while every input is on a tie-low net and its output is open.
proc free_spare { name } {
  set spare [$::block findInst $name]
  if { $spare eq "NULL" } {
    error "eco: no spare $name"
  }
  foreach iterm [$spare getITerms] {
    if { [$iterm getSigType] ne "SIGNAL" } {
      continue
    }
    set net [$iterm getNet]
    if { [$iterm isOutputSignal] && $net ne "NULL" } {
      error "eco: the output of $name is in use"
    }
    if { [$iterm isInputSignal] && ![string match spare_*_lo* [$net getName]] } {
      error "eco: $name/[[$iterm getMTerm] getName] is on [$net getName], not on a tie"
    }
  }
  return $spare
}

# flag set by a miss
# The spare OR gate takes the flag's old next state and the tile's miss event,
# and drives the flag's D pin on a net of its own. The miss event's net keeps
# its wires and gains a branch to the gate.
step rewire
set rerouted {}
set branched {}
set used {}
foreach entry $sets {
  lassign $entry port tile pin spare_name
  set flag [only_inst "u_counters.gen_port\\\[$port\\\].error_flag*"]
  set d_iterm [$flag findITerm D]
  set next_state [$d_iterm getNet]
  set miss [[[$block findInst $tile] findITerm $pin] getNet]
  set spare [free_spare $spare_name]
  set a_iterm [$spare findITerm A]
  set b_iterm [$spare findITerm B]
  set x_iterm [$spare findITerm X]
  lappend rerouted [$a_iterm getNet]
  $spare setDoNotTouch 0
  [$a_iterm getNet] setDoNotTouch 0
  $a_iterm disconnect
  $b_iterm disconnect
  $d_iterm disconnect
  $a_iterm connect $next_state
  $b_iterm connect $miss
  set flag_set [odb::dbNet_create $block "eco2_flag_set\[$port\]"]
  $x_iterm connect $flag_set
  $d_iterm connect $flag_set
  $spare setDoNotTouch 1
  lappend rerouted $next_state $flag_set
  lappend branched $miss
  lassign [$spare getLocation] x y
  lappend used [list $spare_name [[$spare getMaster] getName] [expr { $x / 1000.0 }] [expr { $y / 1000.0 }] \
    "OR of port $port's flag set" "[$next_state getName] [$miss getName] -> [$flag_set getName]"]
  puts "eco: port $port: $spare_name = [$next_state getName] | [$miss getName] -> [$flag getName]/D"
}

# revision
# Each bit's loads move to the net of the named revision tie cell. The loads of
# every bit are taken before any moves, since the map may swap two bits.
set moves {}
foreach entry $revisions {
  lassign $entry bit tie_name
  set old [output_net [only_inst "u_apb_regs.gen_revision\\\[$bit\\\].*.u_tie"]]
  set new [output_net [only_inst [string map {[ \\[ ] \\]} $tie_name]]]
  set loads {}
  foreach iterm [$old getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  lappend moves [list $bit $loads $new]
  lappend rerouted $old $new
}
foreach move $moves {
  lassign $move bit loads new
  $new setDoNotTouch 0
  foreach iterm $loads {
    [$iterm getNet] setDoNotTouch 0
    $iterm disconnect
    $iterm connect $new
    set tie [[$new getFirstOutput] getInst]
    lassign [$tie getLocation] x y
    lappend used [list [$tie getName] [[$tie getMaster] getName] [expr { $x / 1000.0 }] [expr { $y / 1000.0 }] \
      "revision bit $bit" "[$new getName] -> [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  puts "eco: revision bit $bit: [llength $loads] loads on [$new getName]"
}

# routing
# Every net that the change leaves alone is dont_touch. The nets with new ends
# are routed again whole on the change's layers. A miss event keeps its wires
# and only gains a branch to its gate: for the route its wires and all its
# other pins stand on a dont_touch stand-in net, and the event's net holds
# just the gate's input and the antenna diode beside the counters nearest to
# it, so that the branch takes the change's layers and no via to the Metal5
# trunk. The router takes the stand-in's via off the diode's pin, so a last
# route on the joined net mends that gap with the same layers.
step global_route
set touched [lsort -unique [concat $rerouted $branched]]
foreach net $rerouted {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
set held {}
foreach net [$block getNets] {
  if { ![$net isSpecial] && [lsearch -exact $touched $net] < 0 } {
    lappend held [$net getName]
  }
}
set_dont_touch $held

set stand_ins {}
foreach net $branched {
  set gate_pin ""
  foreach iterm [$net getITerms] {
    if { [string match spare_* [[$iterm getInst] getName]] } {
      set gate_pin $iterm
    }
  }
  lassign [[$gate_pin getInst] getLocation] gate_x gate_y
  set anchor ""
  foreach iterm [$net getITerms] {
    if { ![string match tile_antenna_* [[$iterm getInst] getName]] } {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    set distance [expr { abs($x - $gate_x) + abs($y - $gate_y) }]
    if { $anchor eq "" || $distance < $anchor_distance } {
      set anchor $iterm
      set anchor_distance $distance
    }
  }
  set stand_in [odb::dbNet_create $block "eco2_stand_in_[llength $stand_ins]"]
  set wire [odb::dbWire_create $stand_in]
  $wire append [$net getWire]
  odb::dbWire_destroy [$net getWire]
  set others {}
  foreach iterm [$net getITerms] {
    if { $iterm ne $gate_pin && $iterm ne $anchor } {
      lappend others $iterm
    }
  }
  foreach iterm $others {
    $iterm disconnect
    $iterm connect $stand_in
  }
  $stand_in setDoNotTouch 1
  lappend stand_ins [list $net $stand_in $wire $others]
  puts [format "eco: %s branches from %s/A, %.1f um from the gate" [$net getName] \
    [[$anchor getInst] getName] [expr { $anchor_distance / 1000.0 }]]
}
eco_route_layers [lmap net $touched { $net getName }] $::env(ECO_LAYERS)
global_route -end_incremental
puts "eco: [llength [lsort -unique $rerouted]] nets routed again, [llength $branched] branched, [llength $held] held"

step detailed_route
detailed_route -output_drc $reports/eco_route_drc.rpt -or_seed $::env(OR_SEED) -verbose 1

step join
foreach entry $stand_ins {
  lassign $entry net stand_in wire others
  puts "eco: [$net getName] branch [expr { [[$net getWire] getLength] / 1000.0 }] um"
  $stand_in setDoNotTouch 0
  [$net getWire] append $wire
  odb::dbWire_destroy $wire
  foreach iterm $others {
    $iterm disconnect
    $iterm connect $net
  }
  odb::dbNet_destroy $stand_in
}
eco_route_layers_reset [lmap net $branched { $net getName }]
global_route -start_incremental -allow_congestion
global_route -end_incremental
detailed_route -output_drc $reports/eco_join_drc.rpt -or_seed $::env(OR_SEED) -verbose 1
check_antennas -report_file $reports/eco_antennas.log
set faults [eco_wiring_faults]
if { $faults } {
  error "eco: $faults wiring faults after the route"
}
write_db $::env(ECO_OUT)

set list [open $reports/eco_cells.txt w]
foreach entry $used {
  puts $list [join $entry "\t"]
}
close $list

# timing of the new paths on the router's extraction
step timing_after
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $reports/eco.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $reports/eco.spef
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
report_checks -to $flags -path_delay max -group_path_count 8 -corner slow -format end > $reports/flags_setup_after.rpt
report_checks -to $flags -path_delay min -group_path_count 8 -corner fast -format end > $reports/flags_hold_after.rpt
report_checks -to $flags -path_delay min -group_path_count 8 -corner fast > $reports/flags_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_limits.rpt
step done
puts "eco: finished"
