set usage {usage: FLAT_TOP_NETLIST=top.v FLAT_TILE_NETLIST=tile.v FLAT_TOP_PARASITICS=DIR FLAT_TILE_PARASITICS=DIR
       VIEWS_OUT=DIR [FLAT_SDC=constraints/ebs_top.func.sdc] [FLAT_OUT=DIR] [VIEWS_COMPARE_ONLY=1]
       sta -no_init -exit scripts/flat_views.tcl
       Writes the block's timing view of each corner (VIEWS_OUT/ebs_top_CORNER.lib, CORNER slow, typ, fast)
       from the flat design, one session a corner. Then, at each corner, times the view in a wrapper and the
       flat design alike (zero external delays, no clock uncertainty, no derate) and compares, for each port
       group, the worst setup and hold constraint of the inputs and the latest and earliest clock-to-output
       delay of the outputs. DIR holds CORNER.spef for the three corners; FLAT_TOP_SPEF and FLAT_TILE_SPEF
       name one file for all. The table also gives the flat figure with the constraints' OCV derate kept,
       which the view leaves to the chip's timing. VIEWS_COMPARE_ONLY=1 compares the views already in VIEWS_OUT. Writes
       FLAT_OUT/comparison.csv. Exit 0 when every group agrees within VIEWS_TOLERANCE_NS (0.020), 1 when one
       differs more, 2 when a session could not run.}

set root [file dirname [file dirname [file normalize [info script]]]]
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set cell [setting VIEWS_CELL ebs_top]
set corners {slow slow_1p08V_125C slow_1p08V_125C typ typ_1p20V_25C typ_1p20V_25C fast fast_1p32V_m40C fast_1p32V_m55C}
set macros [setting FLAT_MACROS {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}]
set tiles [setting FLAT_TILES {u_tile0 u_tile1 u_tile2 u_tile3}]
set platform [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/ihp-sg13g2]
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tolerance [setting VIEWS_TOLERANCE_NS 0.020]
set output_load [setting VIEWS_OUTPUT_LOAD 0.010]

# port groups of the block: name, direction, then clock and port patterns
set groups [setting VIEWS_PORT_GROUPS {
  rx_in in {clk {rx*_valid rx*_data[*]}}
  rx_throttle out {clk {rx*_throttle}}
  tx_out out {clk {tx*_valid tx*_data[*]}}
  tx_ready in {clk {tx*_ready}}
  trigger in {clk {trig_valid trig_event[*]}}
  apb_in in {pclk {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}}
  apb_out out {pclk {apb_prdata[*] apb_pready apb_pslverr}}
  scan_in in {clk {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]} pclk {scan_in[7]}}
  scan_out out {clk {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]} pclk {scan_out[7]}}
}]

proc fail {text} {
  puts "ERROR $text"
  puts "FAIL flat_views: could not run"
  exit 2
}

proc spef_of {level corner} {
  set file [setting FLAT_[string toupper $level]_SPEF ""]
  if {$file ne ""} { return $file }
  set folder [setting FLAT_[string toupper $level]_PARASITICS ""]
  if {$folder eq ""} { return "" }
  return $folder/$corner.spef
}

source [file join [file dirname [file normalize [info script]]] parasitics.tcl]

# the flat design of one corner: both levels linked as one, each level's parasitics on its own instances
proc load_flat {corner {tile_alone 0}} {
  lassign [dict get $::corner_files $corner] lib_corner sram_corner
  set top_netlist [setting FLAT_TOP_NETLIST ""]
  set tile_netlist [setting FLAT_TILE_NETLIST ""]
  set top_spef [spef_of top $lib_corner]
  set tile_spef [spef_of tile $lib_corner]
  foreach file [list $top_netlist $tile_netlist $top_spef $tile_spef] {
    if {$file eq "" || ![file readable $file]} { fail "missing input '$file'" }
  }
  read_liberty $::platform/lib/sg13g2_stdcell_$lib_corner.lib
  foreach macro $::macros {
    read_liberty $::sram_dir/lib/${macro}_$sram_corner.lib
  }
  if {[info commands read_lef] ne ""} {
    read_lef $::platform/lef/sg13g2_tech.lef
    read_lef $::platform/lef/sg13g2_stdcell.lef
    foreach macro $::macros { read_lef $::sram_dir/lef/$macro.lef }
  }
  # each level's parasitics are checked on their own as well, the tile's here and the top's before the tiles'
  # are read, because the timer can take a net that crosses the tile edge with one half missing as annotated
  read_verilog $tile_netlist
  if {$tile_alone} {
    if {[info commands read_lef] ne ""} {
      link_design -hier ebs_tile
    } else {
      link_design ebs_tile
    }
    read_parasitics $tile_spef
    set missing [unannotated_nets]
    puts "FIGURE unannotated_nets_tile_$corner $missing"
    if {$missing} { fail "nets of the tile alone with a load and no parasitics at the $corner corner: $missing" }
    return
  }

  read_verilog $top_netlist
  if {[info commands read_lef] ne ""} {
    link_design -hier $::cell
  } else {
    link_design $::cell
  }
  # the top's parasitics first, because the timer joins a tile's half of a net that crosses the tile edge
  # only to a top half already read
  read_parasitics $top_spef
  set missing [unannotated_nets top]
  puts "FIGURE unannotated_nets_top_$corner $missing"
  if {$missing} { fail "nets of the top with a load and no parasitics at the $corner corner: $missing" }
  foreach tile $::tiles {
    if {![llength [get_cells -quiet $tile]]} { fail "the top has no instance $tile" }
    read_parasitics $tile_spef $tile
  }
  set missing [unannotated_nets]
  puts "FIGURE unannotated_nets_$corner $missing"
  if {$missing} { fail "nets with a load and no parasitics at the $corner corner: $missing" }
}

# the functional constraints without driving cells, on the built tree, with no source latency
proc constrain_flat {{derate 0}} {
  set ::clock_tree_built 1
  set ::env(SIGNOFF_MODE) func
  read_sdc [setting VIEWS_SDC_COPY ""]
  set_propagated_clock [all_clocks]
  set_clock_latency -source 0 [all_clocks]
  # the view holds delays without the constraints' OCV derate, which the chip's timing applies to it as to any
  # cell; the ocv step keeps the derate, to show what it adds
  if {!$derate} { unset_timing_derate }
}

# ports of a group by clock: {clock ports ...}
proc group_ports {spec} {
  set found {}
  foreach {clock patterns} $spec {
    set ports [get_ports -quiet $patterns]
    if {![llength $ports]} { fail "no port matches $patterns" }
    dict set found $clock $ports
  }
  return $found
}

# zero external delays on every port of the groups and no clock uncertainty, so that a slack gives the
# port's constraint or clock-to-output delay directly; the view is timed the same way
proc zero_boundary {} {
  foreach clock [all_clocks] {
    set_clock_uncertainty -setup 0 $clock
    set_clock_uncertainty -hold 0 $clock
  }
  foreach {name direction spec} $::groups {
    dict for {clock ports} [group_ports $spec] {
      foreach port $ports {
        if {$direction eq "in"} {
          catch { unset_input_delay -clock [get_clocks $clock] $port }
          set_input_delay 0 -clock [get_clocks $clock] $port
        } else {
          catch { unset_output_delay -clock [get_clocks $clock] $port }
          set_output_delay 0 -clock [get_clocks $clock] $port
        }
      }
    }
  }
}

# per port: setup and hold constraint of an input, late and early clock-to-output delay of an output
proc port_figures {tag} {
  set stream [open [setting VIEWS_FIGURES ""] w]
  foreach {name direction spec} $::groups {
    dict for {clock ports} [group_ports $spec] {
      set period [get_property [get_clocks $clock] period]
      foreach port $ports {
        set port_name [get_full_name $port]
        set row [list $name $port_name $clock]
        foreach delay {max min} {
          if {$direction eq "in"} {
            set paths [find_timing_paths -from $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
          } else {
            set paths [find_timing_paths -to $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
          }
          set slacks {}
          foreach path $paths {
            set slack [get_property $path slack]
            if {[string is double -strict $slack] && abs($slack) < 1e6} { lappend slacks $slack }
          }
          if {![llength $slacks]} {
            lappend row none
            continue
          }
          set slack [tcl::mathfunc::min {*}$slacks]
          if {$direction eq "in"} {
            # setup: required = period - setup constraint, arrival 0; hold: required = hold constraint
            set value [expr {$delay eq "max" ? $period - $slack : -$slack}]
          } else {
            # late: required = period, arrival = clock-to-output; early: required 0
            set value [expr {$delay eq "max" ? $period - $slack : $slack}]
          }
          lappend row [format %.4f $value]
        }
        puts $stream [join $row ,]
      }
    }
  }
  close $stream
}

# a wrapper that holds the view's cell, its ports wired to ports of the same names, as the top netlist declares them
proc load_view {corner} {
  set lib [setting VIEWS_OUT ""]/${::cell}_$corner.lib
  if {![file readable $lib]} { fail "missing view '$lib'" }
  read_liberty $lib
  if {![llength [get_lib_cells -quiet */$::cell]]} { fail "$lib holds no cell $::cell" }
  set netlist [setting FLAT_TOP_NETLIST ""]
  if {$netlist eq "" || ![file readable $netlist]} { fail "missing input '$netlist'" }
  set stream [open $netlist]
  set inside 0
  set declarations {}
  set names {}
  while {[gets $stream line] >= 0} {
    if {!$inside} {
      if {[regexp "^module $::cell\\M" $line]} { set inside 1 }
      continue
    }
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?(\w+)\s*;} $line -> direction range name]} {
      lappend declarations "  $direction $range$name;"
      lappend names $name
    } elseif {[regexp {^\s*(wire|\w+\s+\S+\s*\(|endmodule)} $line]} {
      break
    }
  }
  close $stream
  if {![llength $names]} { fail "no port declarations of $::cell in $netlist" }
  set wrapper [file join [setting FLAT_OUT .] view_wrapper_$corner.v]
  set stream [open $wrapper w]
  puts $stream "module view_wrapper ([join $names {, }]);"
  puts $stream [join $declarations "\n"]
  puts $stream "  $::cell u_view ([join [lmap name $names { string cat . $name ( $name ) }] {, }]);"
  puts $stream "endmodule"
  close $stream
  read_verilog $wrapper
  link_design view_wrapper
  set pins [llength [get_pins u_view/*]]
  set ports [llength [get_ports *]]
  if {$pins != $ports} { fail "the view's cell links $pins pins to $ports ports" }
  puts "FIGURE view_pins_$corner $pins"
}

proc constrain_view {} {
  set sdc [setting VIEWS_SDC_COPY ""]
  set stream [open $sdc]
  set text [read $stream]
  close $stream
  foreach line [split $text "\n"] {
    if {[regexp {^create_clock } $line]} { eval $line }
  }
  if {![llength [all_clocks]]} { fail "no clock in $sdc" }
  set_propagated_clock [all_clocks]
}

# session: one step and one corner
if {[info exists ::env(VIEWS_SESSION)]} {
  lassign $::env(VIEWS_SESSION) step corner
  set ::corner_files {}
  foreach {short lib_corner sram_corner} $corners { dict set ::corner_files $short [list $lib_corner $sram_corner] }
  if {[catch {
    if {$step eq "write"} {
      load_flat $corner
      constrain_flat
      set lib [setting VIEWS_OUT ""]/${cell}_$corner.lib
      file delete $lib
      write_timing_model -library_name $cell -cell_name $cell $lib
      if {![file exists $lib] || [file size $lib] == 0} { fail "no view written to $lib" }
      puts "WRITTEN $lib"
    } elseif {$step eq "flat"} {
      load_flat $corner
      constrain_flat
      zero_boundary
      set_load $output_load [all_outputs]
      port_figures flat_$corner
    } elseif {$step eq "ocv"} {
      load_flat $corner
      constrain_flat 1
      zero_boundary
      set_load $output_load [all_outputs]
      port_figures ocv_$corner
    } elseif {$step eq "tile"} {
      load_flat $corner 1
    } elseif {$step eq "view"} {
      load_view $corner
      constrain_view
      zero_boundary
      set_load $output_load [all_outputs]
      port_figures view_$corner
    } else {
      fail "unknown step $step"
    }
  } error]} {
    fail $error
  }
  exit 0
}

# driver
set executable [setting FLAT_EXE [info nameofexecutable]]
if {[file tail $executable] eq "openroad.bin"} { set executable [file join [file dirname $executable] openroad] }
set out [file normalize [setting FLAT_OUT build/checks/flat_views]]
set views [setting VIEWS_OUT ""]
if {$views eq ""} { puts $usage; fail "VIEWS_OUT is not set" }
set views [file normalize $views]
set ::env(VIEWS_OUT) $views
file mkdir $out $views
set compare_only [setting VIEWS_COMPARE_ONLY 0]
if {!$compare_only} {
  foreach name {FLAT_TOP_NETLIST FLAT_TILE_NETLIST} {
    if {[setting $name ""] eq ""} { puts $usage; fail "$name is not set" }
  }
}

# the constraints without their driving cells, which would count the clock port's driver into every arc
set sdc [setting FLAT_SDC $root/constraints/$cell.func.sdc]
if {![file readable $sdc]} { fail "missing constraints '$sdc'" }
set stream [open $sdc]
set lines [split [read $stream] "\n"]
close $stream
set copy $out/$cell.func.views.sdc
set stream [open $copy w]
set dropped 0
foreach line $lines {
  if {[regexp {^\s*set_driving_cell\s} $line]} { incr dropped; continue }
  puts $stream $line
}
close $stream
puts "NOTE $dropped set_driving_cell lines left out of $copy"
set ::env(VIEWS_SDC_COPY) $copy

proc session {step corner} {
  set log $::out/$step.$corner.log
  set ::env(VIEWS_SESSION) [list $step $corner]
  set ::env(VIEWS_FIGURES) $::out/$step.$corner.csv
  file delete $::env(VIEWS_FIGURES)
  set status [catch {exec $::executable -no_init -exit [info script] >& $log} error]
  unset ::env(VIEWS_SESSION)
  set stream [open $log]
  set text [read $stream]
  close $stream
  foreach line [split $text "\n"] {
    if {[regexp {^(FIGURE|WRITTEN|NOTE|ERROR) } $line]} { puts $line }
  }
  if {$status} { fail "session $step $corner failed, see $log" }
}

foreach corner {fast typ slow} { session tile $corner }

# one session a corner, fast first: with several corners loaded, every view would get the slow delays
if {!$compare_only} {
  foreach corner {fast typ slow} { session write $corner }
}
foreach corner {slow typ fast} {
  session flat $corner
  session ocv $corner
  session view $corner
}

# comparison
proc read_figures {file} {
  set figures {}
  set stream [open $file]
  foreach line [split [read $stream] "\n"] {
    if {$line eq ""} continue
    set fields [split $line ,]
    if {[llength $fields] != 5} { fail "unparsed line '$line' in $file" }
    lassign $fields group port clock late early
    dict set figures $port [list $group $clock $late $early]
  }
  close $stream
  if {![dict size $figures]} { fail "$file holds no figures" }
  return $figures
}

# worst of a group: the largest setup or hold constraint, the latest and the earliest clock-to-output
proc worst {values kind} {
  set numbers [lsearch -all -inline -not $values none]
  if {![llength $numbers]} { return none }
  if {$kind eq "early_out"} { return [tcl::mathfunc::min {*}$numbers] }
  return [tcl::mathfunc::max {*}$numbers]
}

set rows {}
set problems {}
set largest 0.0
set largest_at ""
foreach corner {slow typ fast} {
  set flat [read_figures $out/flat.$corner.csv]
  set view [read_figures $out/view.$corner.csv]
  set ocv [read_figures $out/ocv.$corner.csv]
  foreach {name direction spec} $groups {
    foreach {column kind} [expr {$direction eq "in" ? {2 setup 3 hold} : {2 late_out 3 early_out}}] {
      set flat_values {}
      set view_values {}
      set ocv_values {}
      set pin_difference 0.0
      set count 0
      dict for {port fields} $flat {
        if {[lindex $fields 0] ne $name} continue
        incr count
        if {![dict exists $view $port]} {
          lappend problems "$corner: the view has no port $port"
          continue
        }
        set a [lindex $fields $column]
        set b [lindex [dict get $view $port] $column]
        lappend flat_values $a
        lappend view_values $b
        if {![dict exists $ocv $port]} {
          lappend problems "$corner: the derated flat run has no port $port"
          continue
        }
        lappend ocv_values [lindex [dict get $ocv $port] $column]
        if {($a eq "none") != ($b eq "none")} {
          lappend problems "$corner $kind $port: flat $a, view $b"
        } elseif {$a ne "none"} {
          set pin_difference [expr {max($pin_difference, abs($b - $a))}]
        }
      }
      if {!$count} { lappend problems "$corner: no port of group $name was timed"; continue }
      set flat_worst [worst $flat_values $kind]
      set ocv_worst [worst $ocv_values $kind]
      if {$ocv_worst ne "none"} { set ocv_worst [format %.3f $ocv_worst] }
      set view_worst [worst $view_values $kind]
      if {$flat_worst eq "none" || $view_worst eq "none"} {
        set difference none
        if {$flat_worst ne $view_worst} { lappend problems "$corner $name $kind: flat $flat_worst, view $view_worst" }
      } else {
        set difference [expr {$view_worst - $flat_worst}]
        if {abs($difference) > $largest} { set largest [expr {abs($difference)}]; set largest_at "$name $kind $corner" }
        if {abs($difference) > $tolerance} {
          lappend problems [format "%s %s %s: view %.3f ns, flat %.3f ns, %+.3f ns" $corner $name $kind $view_worst $flat_worst $difference]
        }
        set difference [format %+.3f $difference]
        set flat_worst [format %.3f $flat_worst]
        set view_worst [format %.3f $view_worst]
      }
      lappend rows [list $name $kind $corner $count $view_worst $flat_worst $difference [format %.3f $pin_difference] $ocv_worst]
    }
  }
}

set table [open $out/comparison.csv w]
puts $table "group,figure,corner,ports,view_ns,flat_ns,difference_ns,largest_port_difference_ns,flat_ocv_ns"
foreach row $rows {
  puts $table [join $row ,]
  puts "GROUP [format {%-12s %-9s %-5s %4s %8s %8s %8s %8s %8s} {*}$row]"
}
close $table
puts "FIGURE largest_group_difference_ns [format %.3f $largest] $largest_at"
foreach problem [lrange $problems 0 39] { puts "ERROR $problem" }
if {[llength $problems] > 40} { puts "ERROR and [expr {[llength $problems] - 40}] more" }
if {[llength $problems]} {
  puts "FAIL flat_views: [llength $problems] differences over $tolerance ns or unmatched"
  exit 1
}
puts "PASS flat_views: every group of the view agrees with flat timing within $tolerance ns"
exit 0
