set usage {usage: TIMING_ODB=6_final.odb TIMING_NETLIST=out.v openroad -no_init -exit scripts/timing_netlist.tcl
       writes the routed layout's netlist for flat timing: every instance with a signal pin, the antenna
       diodes included, and no cell without one (fillers, decaps)}

# the flow's final netlist leaves out the antenna diodes, whose input pins the sign-off parasitics name, so
# this one keeps every cell with a signal pin and leaves out only cells without one.

proc fail {text} {
  puts "ERROR $text"
  puts "FAIL timing_netlist"
  exit 1
}

foreach name {TIMING_ODB TIMING_NETLIST} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { puts $usage; fail "$name is not set" }
}
if {![file exists $::env(TIMING_ODB)]} { fail "no layout database $::env(TIMING_ODB)" }

read_db $::env(TIMING_ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "no block in $::env(TIMING_ODB)" }

proc signal_pins {master} {
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { incr count }
  }
  return $count
}

# cells with and without a signal pin
set left_out {}
set kept_instances 0
set left_instances 0
set diodes 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[signal_pins $master]} {
    incr kept_instances
    if {[$master getType] eq "CORE_ANTENNACELL"} { incr diodes }
  } else {
    incr left_instances
    if {$name ni $left_out} { lappend left_out $name }
  }
}
if {!$kept_instances} { fail "no instance with a signal pin in $::env(TIMING_ODB)" }

file delete $::env(TIMING_NETLIST)
write_verilog -remove_cells $left_out $::env(TIMING_NETLIST)
if {![file exists $::env(TIMING_NETLIST)] || [file size $::env(TIMING_NETLIST)] == 0} {
  fail "no netlist written to $::env(TIMING_NETLIST)"
}
puts "FIGURE instances_kept $kept_instances"
puts "FIGURE antenna_diodes_kept $diodes"
puts "FIGURE instances_left_out $left_instances ([join [lsort $left_out] {, }])"
puts "WRITTEN $::env(TIMING_NETLIST)"
