set block [ord::get_db_block]
set tree_cell $::env(HTREE_BUFFER)
set tap_cell $::env(HTREE_TAP_BUFFER)

# arms and centre
set north_west [[$block findInst u_tile0] getBBox]
set north_east [[$block findInst u_tile1] getBBox]
set south_west [[$block findInst u_tile2] getBBox]
set arm_south [ord::dbu_to_microns [$south_west yMax]]
set arm_north [ord::dbu_to_microns [$north_west yMin]]
set centre_x [expr { ([ord::dbu_to_microns [$north_west xMax]] + [ord::dbu_to_microns [$north_east xMin]]) / 2 }]
set centre_y [expr { ($arm_south + $arm_north) / 2 }]
set core_west [ord::dbu_to_microns [[$block getCoreArea] xMin]]

# tile clock pins
# The pins are found on the placed tiles, so the mirroring of each placement is already in their positions.
# The tree is only built if they stand in mirror pairs about the centre.
foreach quadrant {nw ne sw se} tile {u_tile0 u_tile1 u_tile2 u_tile3} {
  set pin [[$block findInst $tile] findITerm clk]
  set box [$pin getBBox]
  set tap_x($quadrant) [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]]
  set tap_y($quadrant) [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  set tap_pin($quadrant) $pin
}
set reach [expr { $centre_x - $tap_x(nw) }]
foreach {one other} {nw sw ne se} {
  if { abs($tap_x($one) - $tap_x($other)) > 0.5 } {
    utl::error FLW 841 "tile clock pins $one and $other are not above each other"
  }
}
if { abs($tap_x(ne) - $centre_x - $reach) > 0.5 || abs($tap_y(nw) + $tap_y(sw) - 2 * $centre_y) > 0.5 } {
  utl::error FLW 842 "tile clock pins are not symmetric about the centre"
}

# rows and cells
proc row_at { block y } {
  foreach row [$block getRows] {
    set origin [$row getOrigin]
    if { abs([ord::dbu_to_microns [lindex $origin 1]] - $y) < 0.01 } {
      return $row
    }
  }
  utl::error FLW 843 "no row starts at $y um"
}

proc pin_offset { cell pin } {
  set master [[ord::get_db] findMaster $cell]
  set box [[$master findMTerm $pin] getBBox]
  return [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]]
}

# Places a buffer of the tree so that the named pin's centre lies on x, mirrored on the east side.
proc place_tree_buffer { name cell x row_y east pin in_net out_net } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set width [ord::dbu_to_microns [$master getWidth]]
  set offset [pin_offset $cell $pin]
  set row_orient [[row_at $block $row_y] getOrient]
  if { $east } {
    set offset [expr { $width - $offset }]
    set orient [dict get {R0 MY MX R180} $row_orient]
  } else {
    set orient $row_orient
  }
  set site_width [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getWidth]]
  set left [expr { round(($x - $offset) / $site_width) * $site_width }]
  # A cell must not share its name with a net, which a netlist cannot hold.
  set inst_name ${name}_buffer
  make_instance $inst_name $cell
  place_inst -name $inst_name -location [list $left $row_y] -orientation $orient -status FIRM
  connect_pin $in_net $inst_name/A
  connect_pin $out_net $inst_name/X
  set_dont_touch $inst_name
}

# clock source and its sinks
set source_net [[$block findBTerm clk] getNet]
set sinks {}
foreach iterm [$source_net getITerms] {
  if { [[$iterm getInst] getMaster] ne [[$tap_pin(nw) getInst] getMaster] } {
    lappend sinks $iterm
  }
}
set source_name [$source_net getName]
foreach quadrant {nw ne sw se} {
  disconnect_pin $source_name [$tap_pin($quadrant) getName /]
}
foreach iterm $sinks {
  disconnect_pin $source_name [$iterm getName /]
}

# row levels
# The branch buffers sit in the rows on either side of the middle of the arm, so that their pins mirror
# about it; with an odd number of rows the middle row itself is left between them. The trunk and the centre
# buffer sit two rows above, clear of the branch buffers.
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set core_south [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set middle_offset [expr { fmod($centre_y - $core_south, $row_height) }]
if { $middle_offset < 0.01 || $row_height - $middle_offset < 0.01 } {
  set north_row $centre_y
  set south_row [expr { $centre_y - $row_height }]
} else {
  set north_row [expr { $centre_y + $row_height / 2 }]
  set south_row [expr { $centre_y - 1.5 * $row_height }]
}
set trunk_row [expr { $north_row + 2 * $row_height }]

# trunk from the west pin to the centre
set start_x [expr { $core_west + 10.0 }]
set segments [expr { int(ceil(($centre_x - $start_x) / $::env(HTREE_SEGMENT))) }]
set step [expr { ($centre_x - $start_x) / $segments }]
set in_net $source_name
for {set level 0} {$level <= $segments} {incr level} {
  set out_net [expr { $level < $segments ? "htree_trunk$level" : "htree_branch" }]
  make_net $out_net
  set name [expr { $level < $segments ? "htree_trunk$level" : "htree_centre" }]
  set x [expr { $start_x + $level * $step }]
  place_tree_buffer $name $tree_cell $x $trunk_row 0 X $in_net $out_net
  set in_net $out_net
}

# half branches
# The centre buffer drives one buffer for each half of the arm, mirrored about the centre, so that no
# net of the tree exceeds the library's fanout limit of 8.
foreach half {west east} sign {-1 1} {
  make_net htree_branch_$half
  place_tree_buffer htree_half_$half $tree_cell [expr { $centre_x + $sign * 20.0 }] $trunk_row \
    [expr { $half eq "east" }] X htree_branch htree_branch_$half
}

# branches and leaves
# One leaf buffer a quadrant stands at the tile pin's x, on its side of the middle, and drives only that
# tile's clock pin.
foreach quadrant {nw ne sw se} {
  set east [expr { $quadrant in {ne se} }]
  set row [expr { $quadrant in {nw ne} ? $north_row : $south_row }]
  make_net htree_leaf_$quadrant
  place_tree_buffer htree_leaf_$quadrant $tree_cell $tap_x($quadrant) $row $east X \
    htree_branch_[expr { $east ? "east" : "west" }] htree_leaf_$quadrant
  connect_pin htree_leaf_$quadrant [$tap_pin($quadrant) getName /]
}

# spine taps along the arm
# The spine's registers hang on tap buffers at even steps along the horizontal arm, from the centre out past
# the leaves to the ends of the arm, in the rows beside the leaf buffers.
set tap_steps $::env(HTREE_SPINE_STEPS)
set tap_pitch [expr { $reach / $tap_steps }]
set core_east [ord::dbu_to_microns [[$block getCoreArea] xMax]]
set outer_steps [expr { int(floor(($core_east - 40.0 - $centre_x) / $tap_pitch)) }]
set candidates {}
for {set step_index [expr { -$outer_steps }]} {$step_index <= $outer_steps} {incr step_index} {
  set x [expr { $centre_x + $step_index * $tap_pitch }]
  if { abs($step_index) == $tap_steps } {
    set x [expr { $x - ($step_index > 0 ? 1 : -1) * 20.0 }]
  }
  foreach side {n s} row [list $north_row $south_row] {
    lappend candidates [list htree_spine_${side}[expr { $step_index + $outer_steps }] $x $row [expr { $step_index > 0 }]]
  }
}

# registers to their nearest tap
# A tap left with few registers would get no tree of its own and clock them early, so the tap with the
# fewest is dropped and its registers go to the next nearest, until every tap has enough.
proc nearest_tap { taps x y } {
  set best ""
  foreach tap $taps {
    set distance [expr { abs($x - [lindex $tap 1]) + abs($y - [lindex $tap 2]) }]
    if { $best eq "" || $distance < $best_distance } {
      set best [lindex $tap 0]
      set best_distance $distance
    }
  }
  return $best
}
set sink_places {}
foreach iterm $sinks {
  set box [[$iterm getInst] getBBox]
  lappend sink_places [list $iterm [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
    [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
}
while { 1 } {
  set counts {}
  foreach tap $candidates {
    dict set counts [lindex $tap 0] 0
  }
  set assignment {}
  foreach place $sink_places {
    lassign $place iterm x y
    set tap [nearest_tap $candidates $x $y]
    dict incr counts $tap
    lappend assignment $iterm $tap
  }
  set fewest [lindex [lsort -stride 2 -index 1 -integer $counts] 0]
  # Each half branch drives its two leaves and one chain a tap, within the library's fanout of 8.
  set crowded {}
  foreach half {west east} {
    set members [lmap tap $candidates {
      lassign $tap name x row
      expr { ($x < $centre_x || ($x == $centre_x && $row == $north_row)) == ($half eq "west") ? $name : [continue] }
    }]
    if { [llength $members] > 6 } {
      set crowded [lindex [lsort -stride 2 -index 1 -integer [dict filter $counts script {name count} {
        expr { $name in $members }
      }]] 0]
    }
  }
  if { $crowded ne "" } {
    set fewest $crowded
  } elseif { [dict get $counts $fewest] >= $::env(HTREE_SPINE_MIN_SINKS) || [llength $candidates] == 1 } {
    break
  }
  set candidates [lsearch -all -inline -not -index 0 $candidates $fewest]
}

# delay ahead of each tap
# A tile's registers see its clock pin's arrival plus the tile's own insertion delay, so each spine tap is fed
# through a chain of buffers that brings the spine's registers to about the same arrival. The chain starts
# on the branch and runs out to its tap, so it also drives the wire to the taps beyond the leaves. Each
# chain has rows of its own, away from the middle of the arm, clear of the branch, leaf and trunk buffers.
set delay_cell $::env(HTREE_DELAY_BUFFER)
set delay_stages $::env(HTREE_SPINE_DELAY_STAGES)
set delay_width [ord::dbu_to_microns [[[ord::get_db] findMaster $delay_cell] getWidth]]
set spine_taps {}
set chain_nets {}
foreach tap $candidates {
  lassign $tap name x row east
  set index [string range $name [string length htree_spine_n] end]
  set away [expr { ($row == $north_row ? 1 : -1) * (3 + $index % 4) * $row_height }]
  set chain_row [expr { $row + $away }]
  set start [expr { min(max($x, $centre_x - $reach), $centre_x + $reach) }]
  set heading [expr { $x >= $centre_x ? 1 : -1 }]
  set in_net [expr { $x < $centre_x || ($x == $centre_x && $row == $north_row) ? "htree_branch_west" : "htree_branch_east" }]
  for {set stage 0} {$stage < $delay_stages} {incr stage} {
    set stage_x [expr { $start + ($x - $start) * ($stage + 1) / ($delay_stages + 1) }]
    if { abs($x - $start) < ($delay_stages + 1) * 3 * $delay_width } {
      set stage_x [expr { $x - $heading * ($delay_stages - $stage) * 3 * $delay_width }]
    }
    set out_net ${name}_delay$stage
    make_net $out_net
    place_tree_buffer ${name}_delay$stage $delay_cell $stage_x $chain_row $east X $in_net $out_net
    lappend chain_nets $out_net
    set in_net $out_net
  }
  make_net $name
  place_tree_buffer $name $tap_cell $x $row $east A $in_net $name
  lappend spine_taps $name
}
foreach {iterm tap} $assignment {
  connect_pin $tap [$iterm getName /]
}
set htree_nets [list $source_name]
for {set level 0} {$level < $segments} {incr level} {
  lappend htree_nets htree_trunk$level
}
lappend htree_nets htree_branch htree_branch_west htree_branch_east htree_leaf_nw htree_leaf_ne htree_leaf_sw htree_leaf_se {*}$chain_nets
set_dont_touch $htree_nets

# layers of the tree
# The trunk and branch nets reach no register, so the clock layer range keeps them on Metal5 and TopMetal1.
# A leaf net ends on a tile's clock pin, which the tile's timing view makes a register clock, so the
# global router counts it as a leaf of the clock and gives it the signal layers; it then took Metal4 the
# whole way to the pin. The router's own per-net setting holds the leaf nets to the clock layers, with
# vias down only at the buffer's and the tile's pins.
set htree_leaf_nets {htree_leaf_nw htree_leaf_ne htree_leaf_sw htree_leaf_se}
if { ![info exists ::env(HTREE_LAYERS_TCL)] } {
  utl::error FLW 844 "HTREE_LAYERS_TCL is not set, so the leaf nets of the tree would take the signal layers"
}
source $::env(HTREE_LAYERS_TCL)
puts [format "htree: %d trunk segments of %.1f um, branches of %.1f um, %d spine taps for %d registers and gates" \
  $segments $step $reach [llength $spine_taps] [llength $sinks]]

# trees below the spine taps, the apb clock and every gated clock behind them
# The tree builder is given these nets alone, so the trunk and branches above the taps stay as built.
set tree_nets $spine_taps
lappend tree_nets [[[$block findBTerm pclk] getNet] getName]
set pending $tree_nets
while { [llength $pending] } {
  set net [$block findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set gate [$iterm getInst]
    if { ![$iterm isInputSignal] || ![string match "sg13g2_*lgcp*" [[$gate getMaster] getName]] } {
      continue
    }
    set gated [[$gate findITerm GCLK] getNet]
    if { $gated ne "NULL" && [$gated getName] ni $tree_nets } {
      lappend tree_nets [$gated getName]
      lappend pending [$gated getName]
    }
  }
}
set ::env(CTS_ARGS) [list -clk_nets $tree_nets -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW)]
puts "htree: the tree builder takes [llength $tree_nets] nets"

# tap arrivals
estimate_parasitics -placement
source [file join [file dirname [info script]] taps.tcl]
