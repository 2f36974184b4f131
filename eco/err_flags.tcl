source $::env(SCRIPTS_DIR)/util.tcl

proc step { name } {
  if { [info exists ::step_name] } {
    puts [format "eco: %-22s %6.1f s" $::step_name [expr { ([clock milliseconds] - $::step_start) / 1000.0 }]]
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
  set spef [glob $::env(ECO_PARASITICS)/${corner}_*.spef]
  read_spef -corner $corner $spef
}
set block [ord::get_db_block]
set db [ord::get_db]
set reports $::env(ECO_REPORTS)
file mkdir $reports

step timing_before
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3

# changed cones
step cones
set registers {}
set removed {}
set gates {}
set pins {}
set endpoints {}
set leaves [dict create]
set input [open $::env(ECO_CONES)]
while { [gets $input line] >= 0 } {
  set fields [split $line " "]
  switch [lindex $fields 0] {
    register { lappend registers [lrange $fields 1 2] }
    removed { lappend removed [lindex $fields 1] }
    cell { lappend gates [lrange $fields 1 2] }
    pin { lappend pins [lrange $fields 1 3] }
    endpoint { lappend endpoints [lrange $fields 1 3] }
    leaf { dict set leaves [lindex $fields 1] [lrange $fields 2 end] }
    default { error "eco: unknown line in $::env(ECO_CONES): $line" }
  }
}
close $input
puts "eco: [llength $registers] registers to add, [llength $removed] to remove,\
  [llength $gates] gates, [llength $endpoints] pins to connect"

# The settings of the flow's global route hold for the incremental route
# too, and the fillers leave the sites that the new cells take.
step route_setup
source $::env(FASTROUTE_TCL)
remove_fillers
global_route -start_incremental -allow_congestion

# cells
# Registers keep their synthesized names. New gates and nets take the ECO's
# prefix, because synthesis gives the released netlist's names to others.
step cells
set prefix $::env(ECO_PREFIX)
set created {}
set new_insts {}
set count 0
foreach entry [concat $registers $gates] {
  lassign $entry name master_name
  set master [$db findMaster $master_name]
  if { $master eq "NULL" } {
    error "eco: no master $master_name"
  }
  if { [lsearch -exact $registers $entry] < 0 } {
    set inst_name ${prefix}_gate_$count
    incr count
  } else {
    set inst_name $name
  }
  if { [$block findInst $inst_name] ne "NULL" } {
    error "eco: $inst_name is already in the layout"
  }
  set inst [odb::dbInst_create $block $master [string map {[ \\[ ] \\]} $inst_name]]
  dict set created $name $inst
  dict set new_insts [$inst getName] 1
}

# outputs of the new registers are nets of the cones, not leaves
dict for {name leaf} $leaves {
  if { [lindex $leaf 0] eq "pin" && [dict exists $created [lindex $leaf 1]] } {
    dict unset leaves $name
  }
}

proc find_inst { name } {
  if { [dict exists $::created $name] } {
    return [dict get $::created $name]
  }
  set inst [$::block findInst $name]
  if { $inst eq "NULL" } {
    error "eco: no instance $name in the layout"
  }
  return $inst
}

proc find_iterm { inst pin } {
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" } {
    error "eco: [$inst getName] has no pin $pin"
  }
  return $iterm
}

# leaves: the nets of the released layout that each leaf stands for
proc leaf_root { leaf } {
  lassign $leaf kind name pin
  if { $kind eq "port" } {
    set bterm [$::block findBTerm $name]
    if { $bterm eq "NULL" } {
      error "eco: no port $name"
    }
    return [$bterm getNet]
  }
  set net [[find_iterm [find_inst $name] $pin] getNet]
  if { $net eq "NULL" } {
    error "eco: $name/$pin drives no net"
  }
  return $net
}

# nets that carry the same value as a root net, through buffers and
# inverters, each with the count of inverters on the way and whether it
# drives no further buffer
proc same_nets { root } {
  set found {}
  set queue [list $root 0]
  while { [llength $queue] } {
    set queue [lassign $queue net parity]
    set last 1
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
      if { $cell eq "NULL" || $cell eq "" } {
        continue
      }
      if { [$cell is_buffer] } {
        set step 0
      } elseif { [$cell is_inverter] } {
        set step 1
      } else {
        continue
      }
      foreach out [$inst getITerms] {
        if { [$out isOutputSignal] && [$out getNet] ne "NULL" } {
          lappend queue [$out getNet] [expr { ($parity + $step) % 2 }]
          set last 0
        }
      }
    }
    lappend found $net $parity $last
  }
  return $found
}

proc sink_count { net } {
  set count 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL" } {
      incr count
    }
  }
  return [expr { $count + [llength [$net getBTerms]] }]
}

proc load_count { net } {
  set count 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr count
    }
  }
  return [expr { $count + [llength [$net getBTerms]] }]
}

# a net of the register tree: it drives cells alone, and among them a
# register or a clock gate
proc register_tree_net { net } {
  set registers 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if { [$master getType] ne "CORE" } {
      return 0
    }
    if { [$master isSequential] } {
      incr registers
    }
  }
  return [expr { $registers > 0 && [llength [$net getBTerms]] == 0 }]
}

proc net_centre { net } {
  set box [$net getTermBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# nets of the cones
step nets
set nets [dict create]
set net_count 0
foreach entry [concat $pins $endpoints] {
  set name [lindex $entry 2]
  if { [dict exists $leaves $name] || [dict exists $nets $name] } {
    continue
  }
  dict set nets $name [odb::dbNet_create $block ${prefix}_net_$net_count]
  incr net_count
}

# place each new cell at the mean of what it connects to, a few rounds
# Leaves that fan out to more than a row of loads, such as resets and the
# clock, do not pull.
step place
set anchors [dict create]
dict for {name leaf} $leaves {
  set root [leaf_root $leaf]
  if { [sink_count $root] <= 8 && [llength [same_nets $root]] == 3 } {
    dict set anchors $name [net_centre $root]
  }
}
set links [dict create]
foreach entry $pins {
  lassign $entry inst_name pin net_name
  dict lappend links $net_name $inst_name
}
foreach entry $endpoints {
  lassign $entry inst_name pin net_name
  if { [dict exists $created $inst_name] } {
    dict lappend links $net_name $inst_name
  } else {
    set iterm [find_iterm [find_inst $inst_name] $pin]
    set box [$iterm getBBox]
    dict lappend anchors_of_net $net_name [list [$box xMin] [$box yMin]]
  }
}
set positions [dict create]
set core [$block getCoreArea]
dict for {name inst} $created {
  dict set positions $name [list [expr { ([$core xMin] + [$core xMax]) / 2 }] [expr { ([$core yMin] + [$core yMax]) / 2 }]]
}
for {set round 0} {$round < 30} {incr round} {
  set sums [dict create]
  dict for {net_name members} $links {
    set points {}
    if { [dict exists $anchors $net_name] } {
      lappend points [dict get $anchors $net_name]
    }
    if { [info exists anchors_of_net] && [dict exists $anchors_of_net $net_name] } {
      lappend points {*}[dict get $anchors_of_net $net_name]
    }
    if { $round > 0 } {
      foreach member $members {
        lappend points [dict get $positions $member]
      }
    }
    foreach member $members {
      foreach point $points {
        dict lappend sums $member $point
      }
    }
  }
  dict for {name points} $sums {
    set x 0
    set y 0
    foreach point $points {
      set x [expr { $x + [lindex $point 0] }]
      set y [expr { $y + [lindex $point 1] }]
    }
    dict set positions $name [list [expr { $x / [llength $points] }] [expr { $y / [llength $points] }]]
  }
}
dict for {name inst} $created {
  lassign [dict get $positions $name] x y
  $inst setLocation [expr { int($x) }] [expr { int($y) }]
  $inst setPlacementStatus PLACED
}

# connections
# Each leaf takes the nearest net of its buffer tree, of the right polarity,
# that has a load to spare; the clock takes a leaf net of the register tree,
# never one of the H-tree's nets to the tiles. The fanout limit is the
# library's, which sign-off holds on clocks too; here the antenna diodes
# count as loads, as they do for the router's own check.
step connect
set fanout_limit 8
set touched [dict create]
set old_nets {}
proc nearest_net { root inst } {
  set location [$inst getLocation]
  set best ""
  set best_distance 0
  set clock [expr { [$root getSigType] eq "CLOCK" }]
  foreach {net parity last} [same_nets $root] {
    if { $parity != 0 || [load_count $net] >= $::fanout_limit || ($clock && !($last && [register_tree_net $net])) } {
      continue
    }
    lassign [net_centre $net] x y
    set distance [expr { abs($x - [lindex $location 0]) + abs($y - [lindex $location 1]) }]
    if { $best eq "" || $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  if { $best eq "" } {
    return [split_net $root $inst]
  }
  return $best
}

proc is_new { inst } {
  return [dict exists $::new_insts [$inst getName]]
}

# A tree whose every net is at the fanout limit gets a new branch: a buffer
# on the net nearest to the new load takes over that net's nearest load, and
# has room for the new ones.
set split_count 0
proc split_net { root inst } {
  set location [$inst getLocation]
  set best ""
  foreach {net parity last} [same_nets $root] {
    if { $parity != 0 || [$net getSigType] eq "CLOCK" } {
      continue
    }
    lassign [net_centre $net] x y
    set distance [expr { abs($x - [lindex $location 0]) + abs($y - [lindex $location 1]) }]
    if { $best eq "" || $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  if { $best eq "" } {
    error "eco: no net of [$root getName] can take another load"
  }
  set moved ""
  foreach iterm [$best getITerms] {
    if { ![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL" } {
      continue
    }
    set box [$iterm getBBox]
    set distance [expr { abs([$box xMin] - [lindex $location 0]) + abs([$box yMin] - [lindex $location 1]) }]
    if { ![is_new [$iterm getInst]] } {
      set distance [expr { $distance + (1 << 40) }]
    }
    if { $moved eq "" || $distance < $moved_distance } {
      set moved $iterm
      set moved_distance $distance
    }
  }
  set name "${::prefix}_split_$::split_count"
  incr ::split_count
  set buffer [odb::dbInst_create $::block [$::db findMaster $::env(ECO_BUFFER)] $name]
  set branch [odb::dbNet_create $::block "${name}_net"]
  lassign [net_centre $best] x y
  $buffer setLocation [expr { ($x + [lindex $location 0]) / 2 }] [expr { ($y + [lindex $location 1]) / 2 }]
  $buffer setPlacementStatus PLACED
  dict set ::created $name $buffer
  dict set ::new_insts $name 1
  foreach iterm [$buffer getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm connect $best
    } elseif { [$iterm isOutputSignal] } {
      $iterm connect $branch
    }
  }
  $moved disconnect
  $moved connect $branch
  dict set ::touched [$best getName] 1
  puts "eco: [$best getName] is full, so [[$moved getInst] getName] moves to a new buffer $name"
  return $branch
}

# The endpoints leave their old cones first, and the leaves are joined after
# the sweep, so that loads of the swept gates are free for them.
foreach entry $endpoints {
  lassign $entry inst_name pin net_name
  set iterm [find_iterm [find_inst $inst_name] $pin]
  set old [$iterm getNet]
  if { $old ne "NULL" } {
    $iterm disconnect
    lappend old_nets [$old getName]
    dict set touched [$old getName] 1
  }
}
foreach entry [concat $pins $endpoints] {
  lassign $entry inst_name pin net_name
  if { [dict exists $nets $net_name] } {
    [find_iterm [find_inst $inst_name] $pin] connect [dict get $nets $net_name]
  }
}

# sweep the gates that no longer drive anything
step sweep
set removed_count 0
set removed_names {}
foreach name $removed {
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK RESET} } {
      lappend old_nets [[$iterm getNet] getName]
    }
  }
  lappend removed_names [$inst getName]
  odb::dbInst_destroy $inst
  incr removed_count
}
set queue $old_nets
while { [llength $queue] } {
  set queue [lassign $queue net_name]
  set net [$block findNet $net_name]
  if { $net eq "NULL" || [sink_count $net] > 0 } {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  if { $driver eq "" } {
    continue
  }
  if { [[$driver getMaster] getType] ne "CORE" || [[$driver getMaster] isSequential] } {
    continue
  }
  set spare 0
  foreach iterm [$driver getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [sink_count [$iterm getNet]] > 0 } {
      set spare 1
    }
  }
  if { $spare } {
    continue
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
      lappend inputs [[$iterm getNet] getName]
    }
  }
  foreach iterm [$net getITerms] {
    if { [[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL" } {
      lappend removed_names [[$iterm getInst] getName]
      odb::dbInst_destroy [$iterm getInst]
      incr removed_count
    }
  }
  lappend removed_names [$driver getName]
  odb::dbInst_destroy $driver
  incr removed_count
  dict unset touched [$net getName]
  odb::dbNet_destroy $net
  foreach input $inputs {
    dict set touched $input 1
    lappend queue $input
  }
}
step leaves
foreach entry [concat $pins $endpoints] {
  lassign $entry inst_name pin net_name
  if { [dict exists $nets $net_name] } {
    continue
  }
  set inst [find_inst $inst_name]
  set net [nearest_net [leaf_root [dict get $leaves $net_name]] $inst]
  [find_iterm $inst $pin] connect $net
  dict set touched [$net getName] 1
}
puts "eco: [dict size $created] cells added, $removed_count removed"

# legalize the new cells alone, from the nearest row
step legalize
set rows {}
foreach row [$block getRows] {
  lappend rows [list [lindex [$row getOrigin] 1] $row]
}
dict for {name inst} $created {
  lassign [$inst getLocation] x y
  set nearest ""
  foreach entry $rows {
    set distance [expr { abs([lindex $entry 0] - $y) }]
    if { $nearest eq "" || $distance < $nearest_distance } {
      set nearest [lindex $entry 1]
      set nearest_distance $distance
    }
  }
  set site [[$nearest getSite] getWidth]
  set origin [lindex [$nearest getOrigin] 0]
  set x [expr { $origin + (($x - $origin) / $site) * $site }]
  $inst setOrient [$nearest getOrient]
  $inst setLocation $x [lindex [$nearest getOrigin] 1]
}
set held {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" && ![is_new $inst] } {
    lappend held $inst [$inst getLocation]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
set moved 0
foreach {inst location} $held {
  $inst setPlacementStatus PLACED
  if { [$inst getLocation] ne $location } {
    incr moved
  }
}
if { $moved } {
  error "eco: $moved unchanged cells moved"
}
check_placement
global_connect
set list [open $reports/eco_cells.txt w]
foreach name [lsort [dict keys $new_insts]] {
  set inst [$block findInst $name]
  puts $list "added $name [[$inst getMaster] getName] [$inst getLocation]"
}
foreach name [lsort $removed_names] {
  puts $list "removed $name"
}
close $list

# routing
step global_route
dict for {name flag} $touched {
  set net [$block findNet $name]
  if { $net ne "NULL" && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
puts "eco: [dict size $touched] nets routed again, [dict size $nets] of them new"

step detailed_route
detailed_route -output_drc $reports/eco_route_drc.rpt -or_seed $::env(OR_SEED) -verbose 1
check_antennas -report_file $reports/eco_antennas.log

step fill
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(ECO_OUT)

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
set through {}
foreach entry $endpoints {
  lappend through [get_pins [string map {[ \\[ ] \\]} "[lindex $entry 0]/[lindex $entry 1]"]]
}
report_checks -to $through -path_delay max -group_path_count 10 -corner slow > $reports/eco_setup.rpt
report_checks -to $through -path_delay min -group_path_count 10 -corner fast > $reports/eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_limits.rpt
step done
