set usage {usage: FLAT_TOP_NETLIST=top.v FLAT_TILE_NETLIST=tile.v FLAT_TOP_PARASITICS=DIR FLAT_TILE_PARASITICS=DIR
       [FLAT_MODES="func shift"] [FLAT_SDC_DIR=constraints] [FLAT_OUT=DIR] [FLAT_ENDPOINTS=PINS]
       sta -no_init -exit scripts/flat_timing.tcl
       DIR holds CORNER.spef for slow_1p08V_125C and fast_1p32V_m40C; FLAT_TOP_SPEF and FLAT_TILE_SPEF name one file for both.}

set root [file dirname [file dirname [file normalize [info script]]]]
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set corners {slow_1p08V_125C fast_1p32V_m40C}
set sram_corner {slow_1p08V_125C slow_1p08V_125C fast_1p32V_m40C fast_1p32V_m55C}
set macros {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}
set tiles [setting FLAT_TILES {u_tile0 u_tile1 u_tile2 u_tile3}]
set hub_patterns [setting FLAT_HUB {u_spread* u_deliver* u_return*}]
set platform [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/ihp-sg13g2]
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# port groups of the tile budget; the port numbers are ties at the top, so no path runs through them
set port_groups [setting FLAT_PORT_GROUPS {
  xs_xd_in {xs_in* xd_in*}
  cr_vq_in {cr_in* vq_in*}
  slot_asg {slot_num* slot_phase* asg_*}
  cfg_idle {cfg_idle_limit*}
  port_id {port_id0* port_id1*}
  xs_xd_out {xs_out* xd_out*}
  cr_vq_out {cr_out* vq_out*}
  events {ev_*}
  rx_in {rx*_valid rx*_data*}
  rx_throttle {rx*_throttle}
  tx_out {tx*_valid tx*_data*}
  tx_ready {tx*_ready}
  reset {rst_n}
}]
set untimed_groups [setting FLAT_UNTIMED_GROUPS {port_id}]
# start and end registers of the held apb address's bounded path, or none
set held_path [setting FLAT_HELD_PATH {u_apb_regs.hold_address* {u_counters.gen_side*.data* u_counters.read_data*}}]

proc spef_of {level corner} {
  set file [setting FLAT_[string toupper $level]_SPEF ""]
  if {$file ne ""} { return $file }
  set folder [setting FLAT_[string toupper $level]_PARASITICS ""]
  if {$folder eq ""} { return "" }
  return $folder/$corner.spef
}

proc fail {text} {
  puts "ERROR $text"
  puts "FAIL flat_timing: could not time"
  exit 1
}

source [file join [file dirname [file normalize [info script]]] parasitics.tcl]

# session: one corner and one mode
if {[info exists ::env(FLAT_SESSION)]} {
  lassign $::env(FLAT_SESSION) mode corner
  if {[catch {
    set top_netlist [setting FLAT_TOP_NETLIST ""]
    set tile_netlist [setting FLAT_TILE_NETLIST ""]
    set sdc [setting FLAT_SDC_DIR $root/constraints]/ebs_top.$mode.sdc
    set top_spef [spef_of top $corner]
    set tile_spef [spef_of tile $corner]
    set inputs [list $tile_netlist $tile_spef]
    if {$mode ne "tile"} { lappend inputs $top_netlist $sdc $top_spef }
    foreach file $inputs {
      if {$file eq "" || ![file readable $file]} { fail "missing input '$file'" }
    }

    # libraries
    read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
    foreach macro $macros {
      read_liberty $sram_dir/lib/${macro}_[dict get $sram_corner $corner].lib
    }
    if {[info commands read_lef] ne ""} {
      read_lef $platform/lef/sg13g2_tech.lef
      read_lef $platform/lef/sg13g2_stdcell.lef
      foreach macro $macros { read_lef $sram_dir/lef/$macro.lef }
    }

    # each level's parasitics are checked on their own as well, the tile's here and the top's before the tiles'
    # are read, because the timer can take a net that crosses the tile edge with one half missing as annotated
    read_verilog $tile_netlist
    if {$mode eq "tile"} {
      if {[info commands read_lef] ne ""} {
        link_design -hier ebs_tile
      } else {
        link_design ebs_tile
      }
      read_parasitics $tile_spef
      puts "FIGURE unannotated_nets_tile_$corner [unannotated_nets]"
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
    set tag ${mode}_$corner
    read_parasitics $top_spef
    puts "FIGURE unannotated_nets_top_$tag [unannotated_nets top]"
    foreach tile $tiles {
      if {![llength [get_cells -quiet $tile]]} { fail "the top has no instance $tile" }
      read_parasitics $tile_spef $tile
    }
    puts "FIGURE unannotated_nets_$tag [unannotated_nets]"

    # constraints of the mode, on the built tree
    set ::clock_tree_built 1
    set ::env(SIGNOFF_MODE) $mode
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    set_timing_derate -early 0.95 -cell_delay
    set_timing_derate -late 1.05 -cell_delay
    set_timing_derate -early 0.95 -net_delay
    set_timing_derate -late 1.05 -net_delay

    # whole design
    if {[string match slow* $corner]} {
      puts "FIGURE setup_wns_ns_$tag [format %.3f [worst_slack -max]]"
      puts "FIGURE setup_tns_ns_$tag [format %.3f [total_negative_slack -max]]"
    }
    puts "FIGURE hold_wns_ns_$tag [format %.3f [worst_slack -min]]"
    puts "FIGURE hold_tns_ns_$tag [format %.3f [total_negative_slack -min]]"

    # held apb address into the counters' read stages
    if {$mode eq "func" && [string match slow* $corner] && $held_path ne "none"} {
      lassign $held_path held_from held_to
      set ends [find_timing_paths -from [get_cells $held_from] -to [get_cells $held_to] -path_delay max]
      if {![llength $ends]} { fail "no path from the held address to the counters' read stages" }
      set worst [lindex $ends 0]
      set points [get_property $worst points]
      set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
      puts "FIGURE held_address_slack_ns_$tag [format %.3f [get_property $worst slack]]"
      puts "FIGURE held_address_delay_ns_$tag [format %.3f $delay]"
      puts "PATH held_address $tag [get_full_name [get_property $worst startpoint]] -> [get_full_name [get_property $worst endpoint]]"
    }

    # boundary paths between hub registers and tile port registers
    set registers [all_registers -cells]
    set hub {}
    set inside {}
    foreach cell $registers {
      set name [get_full_name $cell]
      foreach pattern $hub_patterns { if {[string match $pattern $name] && ![string match */* $name]} { lappend hub $cell; break } }
      foreach tile $tiles { if {[string match $tile/* $name]} { lappend inside $cell; break } }
    }
    puts "FIGURE hub_registers_$tag [llength $hub]"
    set sides {}
    if {[llength $hub] && [llength $inside]} {
      lappend sides hub_to_tile $hub $inside tile_to_hub $inside $hub
    }
    set found 0
    foreach {side from to} $sides {
      foreach delay [expr {[string match slow* $corner] ? {max min} : {min}}] {
        set ends [find_timing_paths -from $from -to $to -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
        if {![llength $ends]} continue
        incr found
        set worst [lindex $ends 0]
        foreach end $ends { if {[get_property $end slack] < [get_property $worst slack]} { set worst $end } }
        set check [expr {$delay eq "max" ? "setup" : "hold"}]
        puts "FIGURE boundary_${check}_${side}_ns_$tag [format %.3f [get_property $worst slack]]"
        puts "PATH boundary $check $side $tag [get_full_name [get_property $worst startpoint]] -> [get_full_name [get_property $worst endpoint]]"
      }
    }
    puts "FIGURE boundary_checks_$tag $found"

    # worst slack through each port group of each tile, the budget's four placements
    if {$mode eq "func"} {
      foreach {group patterns} $::port_groups {
        foreach tile $tiles {
          set pins [get_pins -quiet [lmap pattern $patterns { string cat $tile/ $pattern }]]
          if {![llength $pins]} { fail "no pin of $tile matches $patterns" }
          foreach delay [expr {[string match slow* $corner] ? {max min} : {min}}] {
            set check [expr {$delay eq "max" ? "setup" : "hold"}]
            set paths [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
            if {![llength $paths]} {
              puts "FIGURE port_${check}_ns_${group}_${tile}_$tag none"
              continue
            }
            set worst [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]
            puts "FIGURE port_${check}_ns_${group}_${tile}_$tag [format %.3f $worst]"
          }
        }
      }
    }
    # named endpoints, such as the registers of a change
    if {[setting FLAT_ENDPOINTS ""] ne ""} {
      set pins [get_pins -quiet $::env(FLAT_ENDPOINTS)]
      if {![llength $pins]} { fail "no pin matches $::env(FLAT_ENDPOINTS)" }
      puts "FIGURE endpoint_pins_$tag [llength $pins]"
      foreach delay [expr {[string match slow* $corner] ? {max min} : {min}}] {
        set check [expr {$delay eq "max" ? "setup" : "hold"}]
        set paths [find_timing_paths -to $pins -path_delay $delay -group_path_count [llength $pins] -endpoint_path_count 1]
        if {[llength $paths] != [llength $pins]} { fail "[llength $paths] $check paths to [llength $pins] endpoints" }
        set worst [lindex $paths 0]
        foreach path $paths { if {[get_property $path slack] < [get_property $worst slack]} { set worst $path } }
        puts "FIGURE endpoint_${check}_ns_$tag [format %.3f [get_property $worst slack]]"
        puts "PATH endpoint $check $tag [get_full_name [get_property $worst startpoint]] -> [get_full_name [get_property $worst endpoint]]"
      }
    }
    # the three worst paths of each check, by start and end, for the run record;
    # a path of one tile that another tile repeats counts once
    foreach delay [expr {[string match slow* $corner] ? {max min} : {min}}] {
      set check [expr {$delay eq "max" ? "setup" : "hold"}]
      set paths [find_timing_paths -path_delay $delay -group_path_count 60 -endpoint_path_count 1 -sort_by_slack]
      if {![llength $paths]} { fail "no $check path in $tag" }
      set rank 0
      set seen {}
      foreach path $paths {
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        regsub -all {^u_tile[0-9]/} "$start $end" {} key
        regsub -all { u_tile[0-9]/} $key { } key
        if {[dict exists $seen $key]} continue
        dict set seen $key 1
        incr rank
        puts "WORST $check $rank $tag [format %.3f [get_property $path slack]] $start -> $end"
        if {$rank == 3} break
      }
    }
    report_checks -path_delay min_max -format end -group_path_count 5
  } error]} {
    fail $error
  }
  exit 0
}

# driver: one session for each mode and corner
set executable [setting FLAT_EXE [info nameofexecutable]]
if {[file tail $executable] eq "openroad.bin"} { set executable [file join [file dirname $executable] openroad] }
set out [setting FLAT_OUT build/checks/flat]
file mkdir $out
foreach name {FLAT_TOP_NETLIST FLAT_TILE_NETLIST} {
  if {[setting $name ""] eq ""} { puts $usage; fail "$name is not set" }
}
if {[spef_of top slow] eq "" || [spef_of tile slow] eq ""} { puts $usage; fail "no parasitics given" }

set figures [dict create]
set problems {}
foreach mode [concat tile [setting FLAT_MODES {func shift}]] {
  foreach corner $corners {
    set log $out/$mode.$corner.log
    set ::env(FLAT_SESSION) [list $mode $corner]
    set status [catch {exec $executable -no_init -exit [info script] >& $log} error]
    unset ::env(FLAT_SESSION)
    set stream [open $log]
    set text [read $stream]
    close $stream
    foreach line [split $text "\n"] {
      if {[regexp {^(FIGURE|PATH|NOTE|ERROR) } $line] && ![string match "FIGURE port_*" $line]} { puts $line }
      if {[regexp {^FIGURE (\S+) (\S+)} $line -> name value]} { dict set figures $name $value }
    }
    if {$status} { lappend problems "session $mode $corner failed, see $log" }
    if {$mode ne "tile" && ![string match "*FIGURE hold_wns_ns_${mode}_$corner *" $text]} {
      lappend problems "session $mode $corner gave no hold figure"
    }
  }
}

# targets
proc target {figures name} {
  upvar problems problems
  if {![dict exists $figures $name]} {
    lappend problems "$name was not measured"
    return
  }
  set value [dict get $figures $name]
  if {![string is double -strict $value]} {
    lappend problems "$name is '$value'"
    return
  }
  set verdict [expr {$value >= 0 ? "PASS" : "FAIL"}]
  puts "$verdict $name $value ns (limit 0)"
  if {$verdict eq "FAIL"} { lappend problems "$name $value ns" }
}

proc complete {figures name} {
  upvar problems problems
  if {![dict exists $figures $name]} {
    lappend problems "$name was not measured"
  } elseif {[dict get $figures $name] ne "0"} {
    lappend problems "$name [dict get $figures $name]: nets with a load and no parasitics"
  }
}
foreach corner $corners { complete $figures unannotated_nets_tile_$corner }
foreach mode [setting FLAT_MODES {func shift}] {
  set slow ${mode}_slow_1p08V_125C
  set fast ${mode}_fast_1p32V_m40C
  foreach name [list setup_wns_ns_$slow hold_wns_ns_$slow hold_wns_ns_$fast] { target $figures $name }
  if {$mode eq "func" && $held_path ne "none"} { target $figures held_address_slack_ns_$slow }
  foreach tag [list $slow $fast] {
    if {![dict exists $figures boundary_checks_$tag] || [dict get $figures boundary_checks_$tag] == 0} {
      lappend problems "no boundary path between hub and tile registers in $tag"
    }
    foreach name [list unannotated_nets_top_$tag unannotated_nets_$tag] { complete $figures $name }
    dict for {name value} $figures {
      if {[string match boundary_*_ns_$tag $name] || [string match endpoint_*_ns_$tag $name]} { target $figures $name }
    }
  }
}
# table of the port groups
set table [open $out/port_groups.csv w]
puts $table "group,tile,setup_slow_ns,hold_slow_ns,hold_fast_ns"
foreach {group patterns} $port_groups {
  foreach tile $tiles {
    set row [list $group $tile]
    foreach name [list port_setup_ns_${group}_${tile}_func_slow_1p08V_125C port_hold_ns_${group}_${tile}_func_slow_1p08V_125C \
                       port_hold_ns_${group}_${tile}_func_fast_1p32V_m40C] {
      if {![dict exists $figures $name]} {
        lappend problems "$name was not measured"
        lappend row ""
        continue
      }
      set value [dict get $figures $name]
      if {$group in $untimed_groups} {
        if {$value ne "none"} { lappend problems "$name: a path runs through a tied port ($value)" }
      } elseif {$value eq "none"} {
        lappend problems "$name: no path through the group"
      } elseif {$value < 0} {
        lappend problems "$name $value ns"
      }
      lappend row $value
    }
    puts $table [join $row ,]
    puts "PORTS [format {%-12s %-8s %8s %8s %8s} {*}$row]"
  }
}
close $table

foreach problem $problems { puts "ERROR $problem" }
if {[llength $problems]} {
  puts "FAIL flat_timing: [llength $problems] problems"
  exit 1
}
puts "PASS flat_timing: setup and hold met flat across both levels in every mode"
exit 0
