# scan chains by location, after the first global placement
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set chains 4
set band [expr {round(8 * 3.78 * $dbu)}]

set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
if {![llength $flops]} {
  error "scan_stitch: no scan flops"
}

# synchronizer pairs
# A synchronizer's second stage always follows its first, so no chain ends on
# a first stage.
set follower [dict create]
set by_name [dict create]
foreach inst $flops {
  dict set by_name [$inst getName] $inst
}
foreach inst $flops {
  if {[regexp {^(.*)\.first_stage(\$.*)?$} [$inst getName] -> owner]} {
    set second [lsearch -inline -glob [dict keys $by_name] "$owner.q\$*"]
    if {$second eq ""} {
      set second [lsearch -inline -exact [dict keys $by_name] "$owner.q"]
    }
    if {$second eq ""} {
      error "scan_stitch: no second stage for [$inst getName]"
    }
    dict set follower [$inst getName] [dict get $by_name $second]
  }
}
set seconds [lmap inst [dict values $follower] {$inst getName}]

# serpentine over bands of eight rows, south to north, cut into equal chains
set keyed {}
foreach inst $flops {
  if {[$inst getName] in $seconds} {
    continue
  }
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  set along [expr {$row % 2 ? -$x : $x}]
  lappend keyed [list $row $along $inst]
}
set order {}
foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
  set inst [lindex $item 2]
  lappend order $inst
  if {[dict exists $follower [$inst getName]]} {
    lappend order [dict get $follower [$inst getName]]
  }
}

# net on an output pin, made if the pin is open
proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_${pin}_scan"]
    $iterm connect $net
  }
  return $net
}

# the RTL ties scan_out low: take the tie off before the chain drives the port
proc free_port_net {port} {
  set net [$port getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      set loaded 0
      foreach other [$driver getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          set loaded 1
        }
      }
      if {!$loaded} {
        odb::dbInst_destroy $driver
      }
    }
  }
  return $net
}

set total [llength $order]
set start 0
for {set c 0} {$c < $chains} {incr c} {
  set end [expr {($c + 1) * $total / $chains}]
  if {$end < $total && [dict exists $follower [[lindex $order [expr {$end - 1}]] getName]]} {
    incr end
  }
  set chain [lrange $order $start [expr {$end - 1}]]
  set start $end

  set scan_in [$block findBTerm "scan_in\[$c\]"]
  set scan_out [$block findBTerm "scan_out\[$c\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan_stitch: scan_in\[$c\] or scan_out\[$c\] is missing"
  }
  set port_net [$scan_in getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in\[$c\]"]
    $scan_in connect $port_net
  }

  # each chain starts behind a buffer beside its port
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "scan_in_buffer_$c"]
  set net [odb::dbNet_create $block "scan_in_buffered_$c"]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm X] connect $net
  set pin_box [[lindex [$scan_in getBPins] 0] getBBox]
  set core_box [$block getCoreArea]
  set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core_box xMin]), [$core_box xMax])}]
  set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core_box yMin]), [$core_box yMax])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  # Timing repair removes a buffer that drives one pin, so this one is kept.
  $buffer setDoNotTouch 1

  foreach inst $chain {
    [$inst findITerm SCD] connect $net
    set net [output_net $block $inst Q]
  }

  set port_net [free_port_net $scan_out]
  set last [lindex $chain end]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "scan_out_buffer_$c"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $port_net
  lassign [$last getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "scan_stitch: chain $c has [llength $chain] flops, from [[lindex $chain 0] getName] to [$last getName]"
}
global_connect

# anchored registers were held beside their pins for the global placement only
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
}
