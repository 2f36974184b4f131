set usage {usage: FLAT_TOP_NETLIST=top.v FLAT_TILE_NETLIST=tile.v FLAT_TOP_PARASITICS=DIR FLAT_TILE_PARASITICS=DIR
       [CLOCK_CORNER=slow_1p08V_125C] [FLAT_SDC_DIR=constraints] sta -no_init -exit scripts/clock_report.tcl
       DIR holds CORNER.spef; FLAT_TOP_SPEF and FLAT_TILE_SPEF name the files instead.}

set root [file dirname [file dirname [file normalize [info script]]]]
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

proc fail {text} {
  puts "ERROR $text"
  puts "FAIL clock_report: could not measure"
  exit 1
}

set corner [setting CLOCK_CORNER slow_1p08V_125C]
set clock_name [setting CLOCK_NAME clk]
set tiles [setting FLAT_TILES {u_tile0 u_tile1 u_tile2 u_tile3}]
set macros {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}
set platform [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/ihp-sg13g2]
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_corner [string map {m40C m55C} $corner]

set limits {tap_spread_ns 0.1 insertion_delay_ns 5.1 core_skew_ns 0.6 sram_advance_ns 0.3}

source [file join [file dirname [file normalize [info script]]] parasitics.tcl]

if {[catch {
  set top_netlist [setting FLAT_TOP_NETLIST ""]
  set tile_netlist [setting FLAT_TILE_NETLIST ""]
  set sdc [setting FLAT_SDC_DIR $root/constraints]/ebs_top.func.sdc
  set spefs {}
  foreach level {top tile} {
    set file [setting FLAT_[string toupper $level]_SPEF ""]
    if {$file eq "" && [setting FLAT_[string toupper $level]_PARASITICS ""] ne ""} {
      set file [setting FLAT_[string toupper $level]_PARASITICS ""]/$corner.spef
    }
    dict set spefs $level $file
  }
  foreach file [list $top_netlist $tile_netlist $sdc [dict get $spefs top] [dict get $spefs tile]] {
    if {$file eq "" || ![file readable $file]} { puts $usage; fail "missing input '$file'" }
  }

  # each level's parasitics are checked on their own as well, the tile's in a session of its own and the top's
  # before the tiles' are read, because the timer can take a net that crosses the tile edge with one half
  # missing as annotated
  if {![info exists ::env(CLOCK_TILE_ALONE)]} {
    set executable [setting FLAT_EXE [info nameofexecutable]]
    if {[file tail $executable] eq "openroad.bin"} { set executable [file join [file dirname $executable] openroad] }
    set ::env(CLOCK_TILE_ALONE) 1
    set status [catch {exec $executable -no_init -exit [info script] 2>@1} output]
    unset ::env(CLOCK_TILE_ALONE)
    foreach line [split $output "\n"] {
      if {[regexp {^(FIGURE|NOTE|ERROR) } $line]} { puts $line }
    }
    if {$status || ![regexp {\nFIGURE unannotated_nets_tile (\d+)\n} "\n$output\n" -> missing]} {
      fail "the tile's parasitics could not be checked"
    }
    if {$missing} { fail "nets of the tile alone with a load and no parasitics at $corner: $missing" }
  }

  # libraries
  read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
  foreach macro $macros { read_liberty $sram_dir/lib/${macro}_$sram_corner.lib }
  if {[info commands read_lef] ne ""} {
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach macro $macros { read_lef $sram_dir/lef/$macro.lef }
  }

  read_verilog $tile_netlist
  if {[info exists ::env(CLOCK_TILE_ALONE)]} {
    if {[info commands read_lef] ne ""} {
      link_design -hier ebs_tile
    } else {
      link_design ebs_tile
    }
    read_parasitics [dict get $spefs tile]
    puts "FIGURE unannotated_nets_tile [unannotated_nets]"
    exit 0
  }

  # both levels, linked as one
  read_verilog $top_netlist
  if {[info commands read_lef] ne ""} {
    link_design -hier ebs_top
  } else {
    link_design ebs_top
  }
  # the top's parasitics first, because the timer joins a tile's half of a net that crosses the tile edge
  # only to a top half already read
  read_parasitics [dict get $spefs top]
  set missing [unannotated_nets top]
  puts "FIGURE unannotated_nets_top $missing"
  if {$missing} { fail "nets of the top with a load and no parasitics at $corner: $missing" }
  foreach tile $tiles {
    if {![llength [get_cells -quiet $tile]]} { fail "the top has no instance $tile" }
    read_parasitics [dict get $spefs tile] $tile
  }
  set missing [unannotated_nets]
  puts "FIGURE unannotated_nets $missing"
  if {$missing} { fail "nets with a load and no parasitics at $corner: $missing" }

  # functional constraints on the built tree
  set ::clock_tree_built 1
  set ::env(SIGNOFF_MODE) func
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late 1.05 -net_delay
  set clock [get_clocks -quiet $clock_name]
  if {![llength $clock]} { fail "no clock $clock_name" }
  worst_slack -max

  # late arrival of the rising edge at each sink; skew and spread compare like with like
  proc arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value]} { fail "no clock arrival at [get_full_name $pin]" }
    return $value
  }
  proc tile_of {name} {
    foreach tile $::tiles { if {[string match $tile/* $name]} { return $tile } }
    return top
  }

  # taps: the first cells on each tile's clock pin
  set taps {}
  foreach tile $tiles {
    set loads {}
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $tile/clk]] {
      if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} continue
      lappend loads [arrival $pin]
    }
    if {![llength $loads]} { fail "no cell on the clock pin of $tile" }
    dict set taps $tile [tcl::mathfunc::min {*}$loads]
    puts "FIGURE tap_arrival_ns_$tile [format %.3f [dict get $taps $tile]]"
  }
  set tap_values [dict values $taps]
  set tap_spread [expr {[tcl::mathfunc::max {*}$tap_values] - [tcl::mathfunc::min {*}$tap_values]}]

  # sinks of the core clock
  set flops {}
  set srams {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set name [get_full_name $pin]
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match RM_IHPSG13_* $cell]} {
      lappend srams [list $name [arrival $pin]]
    } else {
      lappend flops [list $name [arrival $pin]]
    }
  }
  if {![llength $flops]} { fail "no flop on $clock_name" }
  if {![llength $srams]} { fail "no SRAM clock pin on $clock_name" }

  set ordered [lsort -real -index 1 $flops]
  lassign [lindex $ordered end] latest insertion
  lassign [lindex $ordered 0] earliest first
  set all [lsort -real -index 1 [concat $flops $srams]]
  set core_skew [expr {[lindex $all end 1] - [lindex $all 0 1]}]
  puts "FIGURE flops_$clock_name [llength $flops]"
  puts "FIGURE sram_clock_pins_$clock_name [llength $srams]"
  puts "FIGURE flop_arrival_min_ns [format %.3f $first] at $earliest"
  puts "FIGURE flop_skew_ns [format %.3f [expr {$insertion - $first}]]"

  # SRAM advance against the mean flop arrival of the same tile
  set sums {}
  foreach entry $flops {
    lassign $entry name time
    dict lappend sums [tile_of $name] $time
  }
  set advance {}
  foreach entry $srams {
    lassign $entry name time
    set tile [tile_of $name]
    if {![dict exists $sums $tile]} { fail "no flop beside SRAM pin $name" }
    set times [dict get $sums $tile]
    lappend advance [list $name [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $time}]]
  }
  set advance [lsort -real -index 1 $advance]
  lassign [lindex $advance end] most_name most
  lassign [lindex $advance 0] least_name least
  puts "FIGURE sram_arrival_min_ns [format %.3f [lindex [lsort -real -index 1 $srams] 0 1]]"
  puts "FIGURE sram_advance_min_ns [format %.3f $least] at $least_name"

  set figures [dict create tap_spread_ns $tap_spread insertion_delay_ns $insertion core_skew_ns $core_skew sram_advance_ns $most]
  set where [dict create tap_spread_ns "" insertion_delay_ns " at $latest" core_skew_ns " from [lindex $all 0 0] to [lindex $all end 0]" sram_advance_ns " at $most_name"]
} error]} {
  fail $error
}

# targets
set missed 0
dict for {name value} $figures {
  puts "FIGURE $name [format %.3f $value][dict get $where $name]"
}
dict for {name limit} $limits {
  set value [dict get $figures $name]
  set verdict [expr {$value <= $limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} { incr missed }
  puts "$verdict $name [format %.3f $value] ns (limit $limit) at $corner"
}
if {$missed} {
  puts "FAIL clock_report: $missed targets missed"
  exit 1
}
puts "PASS clock_report: every clock target met at $corner"
exit 0
