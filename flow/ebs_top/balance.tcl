set block [ord::get_db_block]
set_propagated_clock [all_clocks]

proc slow_arrival { pin } {
  with_output_to_variable text [list report_arrival -scene slow -digits 4 $pin]
  if { ![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> arrival] } {
    utl::error FLW 861 "no rising clk arrival at $pin in slow"
  }
  return $arrival
}

proc net_arrival { net } {
  return [slow_arrival [[$net getFirstOutput] getName /]]
}

proc mean { values } {
  return [expr { [tcl::mathfunc::double [tcl::mathop::+ {*}$values]] / [llength $values] }]
}

proc is_gate { inst } {
  return [string match "sg13g2_*lgcp*" [[$inst getMaster] getName]]
}

proc is_tap_net { net } {
  return [regexp {^htree_spine_[ns][0-9]+$} [$net getName]]
}

# target
# The tiles' registers see their clock pin's arrival plus the tile's insertion delay, the first entry of
# the max_clock_tree_path table in its slow view.
set view [open $::env(TILE_LIB_SLOW)]
set text [read $view]
close $view
if { ![regexp {timing_type : max_clock_tree_path;\s+cell_rise\([^)]*\) \{\s+values\("([-0-9.]+)} $text -> tile_insertion] } {
  utl::error FLW 862 "no max_clock_tree_path in $::env(TILE_LIB_SLOW)"
}
set tile_pins {}
foreach quadrant {nw ne sw se} {
  foreach iterm [[$block findNet htree_leaf_$quadrant] getITerms] {
    if { [$iterm isInputSignal] } {
      lappend tile_pins [slow_arrival [$iterm getName /]]
      set tile_master [[[$iterm getInst] getMaster] getName]
    }
  }
}
namespace eval balance {}
# On the global routes, the second pass only moves chain stages and feeds; new feeds need the tree builder.
set ::balance::routed [expr { [info exists ::balance_on_routes] && $::balance_on_routes }]
set ::balance::target [expr { [mean $tile_pins] + $tile_insertion }]

# groups
# A register belongs to the first clock gate below its spine tap, or else to the tap itself. Gates are
# followed up to their own tap, so each gated group knows the chain that feeds it.
set ::balance::register_pins {}
foreach pin [get_pins -of_objects [all_registers -clock [get_clocks clk]] -filter "direction == input"] {
  set cell [get_cells -of_objects $pin]
  if { [get_property $pin lib_pin_name] ne "CLK" || [get_property $cell ref_name] eq $tile_master } {
    continue
  }
  if { [is_gate [$block findInst [get_full_name $cell]]] } {
    continue
  }
  lappend ::balance::register_pins [get_full_name $pin]
}

# {tap gate feed}: the tap above, the first gate below it, and the chain feed of that gate's tree
proc group_of { iterm } {
  set gate ""
  while { 1 } {
    set net [$iterm getNet]
    if { [regexp {^(htree_spine_[ns][0-9]+)(_gate[0-9]+)?$} [$net getName] -> tap feed] } {
      return [list $tap $gate [expr { $feed eq "" ? "" : [$net getName] }]]
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    if { [is_gate $inst] } {
      set gate [$inst getName]
      set iterm [$inst findITerm CLK]
    } else {
      set iterm [$inst findITerm A]
    }
    if { $iterm eq "NULL" } {
      return ""
    }
  }
}

proc measure_groups { } {
  set block [ord::get_db_block]
  set groups {}
  foreach pin $::balance::register_pins {
    set group [group_of [$block findITerm $pin]]
    if { $group eq "" } {
      continue
    }
    dict lappend groups $group [slow_arrival $pin]
  }
  return $groups
}

proc group_name { group } {
  lassign $group tap gate
  return [expr { $gate eq "" ? $tap : $gate }]
}

proc group_key { group } {
  lassign $group tap gate
  return [list $tap $gate]
}

# chain ahead of a tap, from the first stage to the net of the tap buffer's input
proc chain_of { tap } {
  set block [ord::get_db_block]
  set nets {}
  set inst [[[$block findNet $tap] getFirstOutput] getInst]
  while { 1 } {
    set net [[$inst findITerm A] getNet]
    if { ![string match ${tap}_delay* [$net getName]] } {
      break
    }
    set nets [linsert $nets 0 $net]
    set inst [[$net getFirstOutput] getInst]
  }
  return $nets
}

proc stage_delay { chain } {
  if { [llength $chain] < 2 } {
    return 0.1
  }
  return [expr { ([net_arrival [lindex $chain end]] - [net_arrival [lindex $chain 0]]) / ([llength $chain] - 1) }]
}

proc place_near { inst_name reference } {
  lassign [$reference getLocation] x y
  place_inst -name $inst_name -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -status PLACED
}

# new chain stages go between the last stage and the tap buffer, beside the last stage
proc add_stages { tap count } {
  set block [ord::get_db_block]
  set tap_buffer [[[$block findNet $tap] getFirstOutput] getInst]
  set last [[$tap_buffer findITerm A] getNet]
  set number [llength [chain_of $tap]]
  unset_dont_touch [list [$tap_buffer getName]]
  for {set stage 0} {$stage < $count} {incr stage} {
    while { [$block findNet ${tap}_delay$number] ne "NULL" } {
      incr number
    }
    set net ${tap}_delay$number
    make_net $net
    make_instance ${net}_buffer $::env(HTREE_DELAY_BUFFER)
    place_near ${net}_buffer [[$last getFirstOutput] getInst]
    unset_dont_touch [list [$last getName]]
    connect_pin [$last getName] ${net}_buffer/A
    set_dont_touch [list [$last getName]]
    connect_pin $net ${net}_buffer/X
    set_dont_touch [list ${net}_buffer]
    set_dont_touch [list $net]
    set last [$block findNet $net]
  }
  set old [[[$tap_buffer findITerm A] getNet] getName]
  unset_dont_touch [list [$last getName] $old]
  disconnect_pin $old [$tap_buffer getName]/A
  connect_pin [$last getName] [$tap_buffer getName]/A
  set_dont_touch [list [$tap_buffer getName] [$last getName] $old]
}

# stages dropped from the end; a stage that still feeds a gate tree stays
proc drop_stages { tap count } {
  set block [ord::get_db_block]
  set chain [chain_of $tap]
  set keep [expr { max(1, [llength $chain] - $count) }]
  set tap_buffer [[[$block findNet $tap] getFirstOutput] getInst]
  set old [[$tap_buffer findITerm A] getNet]
  set kept [[lindex $chain [expr { $keep - 1 }]] getName]
  unset_dont_touch [list [$tap_buffer getName] [$old getName] $kept]
  disconnect_pin [$old getName] [$tap_buffer getName]/A
  connect_pin $kept [$tap_buffer getName]/A
  set_dont_touch [list [$tap_buffer getName] $kept]
  set net $old
  while { [string match ${tap}_delay* [$net getName]] && [llength [$net getITerms]] == 1 } {
    set stage [[$net getFirstOutput] getInst]
    set up [[$stage findITerm A] getNet]
    unset_dont_touch [list [$stage getName] [$net getName] [$up getName]]
    delete_instance [$stage getName]
    delete_net [$net getName]
    set_dont_touch [list [$up getName]]
    set net $up
  }
}

# tree buffers left without loads once a gate has moved away
proc prune { net } {
  while { $net ne "NULL" && ![is_tap_net $net] && ![string match htree_* [$net getName]] } {
    if { [llength [$net getITerms]] > 1 || [llength [$net getBTerms]] } {
      return
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if { $input eq "NULL" } {
      return
    }
    set up [$input getNet]
    delete_instance [$inst getName]
    delete_net [$net getName]
    set net $up
  }
}

proc report_groups { groups label } {
  set all {}
  dict for {group arrivals} $groups {
    lappend all {*}$arrivals
  }
  puts [format "balance: %s %d registers at %.3f / %.3f / %.3f ns (min / mean / max), target %.3f ns" $label \
    [llength $all] [tcl::mathfunc::min {*}$all] [mean $all] [tcl::mathfunc::max {*}$all] $::balance::target]
}

# feed buffers take their input from a chain stage and stand beside it
proc feed_from { feed source } {
  set block [ord::get_db_block]
  set buffer ${feed}_buffer
  set input [[$block findInst $buffer] findITerm A]
  if { [$input getNet] ne "NULL" } {
    set old [[$input getNet] getName]
    unset_dont_touch [list $old $buffer]
    disconnect_pin $old $buffer/A
    set_dont_touch [list $old]
  }
  unset_dont_touch [list $source $buffer]
  connect_pin $source $buffer/A
  place_near $buffer [[[$block findNet $source] getFirstOutput] getInst]
  set_dont_touch [list $source $buffer]
}

proc chain_index { chain arrivals stage required } {
  set best 0
  for {set index 0} {$index < [llength $chain]} {incr index} {
    set arrival [expr { $index < [llength $arrivals] ? [lindex $arrivals $index] :
      [lindex $arrivals end] + ($index - [llength $arrivals] + 1) * $stage }]
    if { $index == 0 || abs($arrival - $required) < $best_gap } {
      set best $index
      set best_gap [expr { abs($arrival - $required) }]
    }
  }
  return $best
}

set before [measure_groups]
report_groups $before before
set feed_sources {}

for {set round 1} {$round <= 8} {incr round} {
  set groups [expr { $round == 1 ? $before : [measure_groups] }]
  set changes 0

  # chains as measured
  set chains {}
  foreach tap [lsort -unique [lmap group [dict keys $groups] { lindex $group 0 }]] {
    set chain [chain_of $tap]
    dict set chains $tap [list [stage_delay $chain] [lmap net $chain { net_arrival $net }]]
  }

  # stages ahead of each tap from its own registers' mean
  dict for {tap entry} $chains {
    if { ![dict exists $groups [list $tap "" ""]] } {
      continue
    }
    set shift [expr { round(($::balance::target - [mean [dict get $groups [list $tap "" ""]]]) / [lindex $entry 0]) }]
    if { $shift > 0 } {
      add_stages $tap $shift
    } elseif { $shift < 0 } {
      drop_stages $tap [expr { -$shift }]
    }
    if { $shift } {
      incr changes
    }
  }

  # feeds already built move along the chain from their registers' mean
  set feed_arrivals {}
  dict for {group arrivals} $groups {
    lassign $group tap gate feed
    if { $feed ne "" } {
      dict lappend feed_arrivals $feed {*}$arrivals
    }
  }
  dict for {feed arrivals} $feed_arrivals {
    regexp {^(htree_spine_[ns][0-9]+)_gate[0-9]+$} $feed -> tap
    lassign [dict get $chains $tap] stage arrivals_of_chain
    set chain [chain_of $tap]
    set source [[[$block findInst ${feed}_buffer] findITerm A] getNet]
    set index [lsearch [lmap net $chain { $net getName }] [$source getName]]
    set required [expr { [net_arrival $source] + $::balance::target - [mean $arrivals] }]
    set best [chain_index $chain $arrivals_of_chain $stage $required]
    if { $best != $index } {
      feed_from $feed [[lindex $chain $best] getName]
      incr changes
    }
  }

  # gates on a tap tree
  # A gate on its tap's tree adds its own delay and its tree's to the tap's, so it is taken off that tree
  # and fed from the chain stage that brings its registers nearest the target. Gates that take the same
  # stage share one feed buffer, and the tree builder builds the feed's tree.
  set new_feeds {}
  dict for {group arrivals} $groups {
    lassign $group tap gate feed
    if { $gate eq "" || $feed ne "" || $::balance::routed } {
      continue
    }
    lassign [dict get $chains $tap] stage arrivals_of_chain
    set chain [chain_of $tap]
    set below [expr { [mean $arrivals] - [slow_arrival $gate/CLK] }]
    # a feed buffer and its tree take about 2.5 stages
    set required [expr { $::balance::target - $below - 2.5 * $stage }]
    set best [chain_index $chain $arrivals_of_chain $stage $required]
    dict lappend new_feeds [list $tap [[lindex $chain $best] getName]] $gate
  }
  set built {}
  dict for {key gate_names} $new_feeds {
    lassign $key tap source
    set number 0
    while { [$block findNet ${tap}_gate$number] ne "NULL" } {
      incr number
    }
    set feed ${tap}_gate$number
    make_net $feed
    make_instance ${feed}_buffer $::env(HTREE_TAP_BUFFER)
    connect_pin $feed ${feed}_buffer/X
    feed_from $feed $source
    foreach gate $gate_names {
      set old [[[$block findInst $gate] findITerm CLK] getNet]
      disconnect_pin [$old getName] $gate/CLK
      connect_pin $feed $gate/CLK
      prune $old
    }
    dict set feed_sources $feed $tap
    lappend built $feed
    incr changes
  }
  if { [llength $built] } {
    clock_tree_synthesis -clk_nets $built -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
      -distance_between_buffers $::env(CTS_BUF_DISTANCE) -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW)
    set_dont_touch $built
  }
  puts "balance: round $round, $changes changes"
  if { !$changes } {
    break
  }
  detailed_placement
  estimate_parasitics [expr { $::balance::routed ? "-global_routing" : "-placement" }]
}

set after [measure_groups]
set summary {}
dict for {group arrivals} $before {
  dict lappend summary [group_key $group] [list before $arrivals]
}
dict for {group arrivals} $after {
  dict lappend summary [group_key $group] [list after $arrivals]
}
dict for {key entries} $summary {
  set means {before - after -}
  set count 0
  foreach entry $entries {
    lassign $entry label arrivals
    dict set means $label [format %.3f [mean $arrivals]]
    set count [llength $arrivals]
  }
  puts [format "balance: %-60s %4d registers, mean %s ns before, %s ns after" [group_name $key] $count \
    [dict get $means before] [dict get $means after]]
}
foreach tap [lsort -unique [lmap group [dict keys $after] { lindex $group 0 }]] {
  set chain [lmap net [chain_of $tap] { $net getName }]
  set fed {}
  dict for {feed feed_tap} $feed_sources {
    if { $feed_tap eq $tap } {
      set source [[[[$block findInst ${feed}_buffer] findITerm A] getNet] getName]
      lappend fed "$feed after stage [expr { [lsearch $chain $source] + 1 }]"
    }
  }
  puts [format "balance: %s behind %d stages%s" $tap [llength $chain] [expr { [llength $fed] ? ", [join $fed {, }]" : "" }]]
}
report_groups $after after
