# the sourcing script sets ::tiles and defines fail

proc level_of {name} {
  foreach tile $::tiles { if {[string match $tile/* $name]} { return $tile } }
  return top
}

# nets with a load and no parasitics, from the timer's annotation report; with a level given, only the nets
# with a pin at that level count, since the other level's parasitics are not read yet
proc unannotated_nets {{level ""}} {
  with_output_to_variable report { report_parasitic_annotation -report_unannotated }
  set counts {}
  set listed {}
  set missing {}
  set section ""
  set driver ""
  foreach line [split $report "\n"] {
    if {$line eq ""} continue
    if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count partial]} {
      set section [expr {$partial eq "" ? "none" : "partial"}]
      dict set counts $section $count
      dict set listed $section 0
      set driver ""
    } elseif {$section eq "partial" && $driver ne "" && [regexp {^  (\S+)$} $line -> load]} {
      if {$level eq "" || ([level_of $driver] eq $level && [level_of $load] eq $level)} {
        dict set missing $driver "from $driver to $load"
      }
    } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> driver]} {
      dict incr listed $section
      if {$section eq "partial"} {
        if {$level eq ""} { dict set missing $driver "on a load of $driver" }
        continue
      }
      set pin [get_pins -quiet $driver]
      if {![llength $pin]} { set pin [get_ports -quiet $driver] }
      if {![llength $pin]} { fail "the annotation report names $driver, which is no pin" }
      set levels [lmap edge [get_timing_edges -from $pin] { level_of [get_full_name [get_property $edge to_pin]] }]
      if {[llength $levels] && ($level eq "" || $level in [concat [level_of $driver] $levels])} {
        dict set missing $driver "on $driver"
      }
    } else {
      fail "unparsed line of the annotation report: '$line'"
    }
  }
  foreach section {none partial} {
    if {![dict exists $counts $section] || [dict get $counts $section] != [dict get $listed $section]} {
      fail "the annotation report lists other $section drivers than it counts"
    }
  }
  foreach text [lrange [dict values $missing] 0 4] { puts "NOTE no parasitics $text" }
  return [dict size $missing]
}

# instances (*I) and nets (*D_NET) of a parasitics file, name map applied, escapes removed
set ::spef_names {}
proc spef_names {spef} {
  if {[dict exists $::spef_names $spef]} { return [dict get $::spef_names $spef] }
  if {[catch {open $spef} stream]} { fail "cannot read $spef" }
  set map {}
  set instances {}
  set nets {}
  set in_map 0
  while {[gets $stream line] >= 0} {
    if {[string index $line 0] ne "*"} continue
    if {$line eq "*NAME_MAP"} {
      set in_map 1
      continue
    }
    if {$in_map} {
      if {[regexp {^\*(\d+) (\S+)$} $line -> index name]} {
        dict set map $index $name
        continue
      }
      set in_map 0
    }
    set kind [lindex [split $line " "] 0]
    if {$kind ni {*I *D_NET}} continue
    set name [lindex [split $line " "] 1]
    if {$kind eq "*I"} {
      set colon [string last : $name]
      if {$colon < 1} { close $stream; fail "unparsed instance pin in $spef: '$line'" }
      set name [string range $name 0 [expr {$colon - 1}]]
    }
    if {[string index $name 0] eq "*"} {
      set index [string range $name 1 end]
      if {![dict exists $map $index]} { close $stream; fail "$spef names *$index, which its name map lacks" }
      set name [dict get $map $index]
    }
    set name [string map {\\ {}} $name]
    if {$kind eq "*I"} { dict set instances $name 1 } else { dict set nets $name 1 }
  }
  close $stream
  if {![dict size $instances] || ![dict size $nets]} { fail "no instance pin or no net in $spef" }
  set names [list [dict keys $instances] [dict keys $nets]]
  dict set ::spef_names $spef $names
  return $names
}

# the timer drops the load of a pin whose instance is not in the netlist with only a warning, so every
# instance that the file names must be in the netlist. Read at the design's own level, every net joining two
# or more pins or ports must have an entry too, which names a missing net directly.
proc read_parasitics {spef {path ""}} {
  lassign [spef_names $spef] instances nets
  if {![info exists ::netlist_instances]} {
    foreach cell [get_cells -hierarchical *] { set ::netlist_instances([string map {\\ {}} [get_full_name $cell]]) 1 }
  }
  set prefix [expr {$path eq "" ? "" : "$path/"}]
  set unknown {}
  foreach instance $instances {
    if {![info exists ::netlist_instances($prefix$instance)]} { lappend unknown $prefix$instance }
  }
  if {[llength $unknown]} {
    foreach name [lrange $unknown 0 4] { puts "NOTE no instance $name in the netlist" }
    fail "[llength $unknown] instances named by $spef are not in the netlist"
  }
  puts "FIGURE spef_instances_checked [llength $instances] in [file tail $spef]"
  if {$path eq ""} {
    foreach net $nets { set listed($net) 1 }
    set absent {}
    set joining 0
    foreach net [get_nets *] {
      if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} continue
      incr joining
      set name [string map {\\ {}} [get_full_name $net]]
      if {![info exists listed($name)]} { lappend absent $name }
    }
    if {!$joining} { fail "no net of the netlist joins two pins, so $spef could not be checked against it" }
    if {[llength $absent]} {
      foreach name [lrange $absent 0 4] { puts "NOTE no parasitics for net $name" }
      fail "[llength $absent] nets of the netlist that join two or more pins are not in $spef"
    }
    puts "FIGURE spef_nets_checked $joining in [file tail $spef]"
    read_spef $spef
  } else {
    read_spef -path $path $spef
  }
}
