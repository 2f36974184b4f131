# scan flops in place of the spine's plain ones
# This runs before the grid is built, whose global connections then reach the
# new cells. SCD stays open until the stitching after the first global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_swap: scan_en drives no net"
}

# scan twins by name
# Each plain flop sg13g2_dfX has its twin in sg13g2_sdfX, with the same pins
# and SCD and SCE added; a flop whose twin is missing or differs stops the run.
set twins [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell [$master getName]
  if {[dict exists $twins $cell] || ![string match sg13g2_df* $cell]} {
    continue
  }
  set twin [$db findMaster [string map {sg13g2_df sg13g2_sdf} $cell]]
  if {$twin eq "NULL"} {
    error "scan_swap: $cell has no scan twin in the library"
  }
  foreach mterm [$master getMTerms] {
    if {[$twin findMTerm [$mterm getName]] eq "NULL"} {
      error "scan_swap: [$twin getName] lacks pin [$mterm getName] of $cell"
    }
  }
  dict set twins $cell $twin
}

# swap, keeping name, nets and any placement
set swapped 0
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {![dict exists $twins $cell]} {
    continue
  }
  set name [$inst getName]
  set scan [odb::dbInst_create $block [dict get $twins $cell] ${name}__scan]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$scan findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$scan findITerm SCE] connect $scan_enable
  if {[$inst isPlaced]} {
    $scan setOrient [$inst getOrient]
    $scan setLocation {*}[$inst getLocation]
    $scan setPlacementStatus [$inst getPlacementStatus]
  }
  odb::dbInst_destroy $inst
  $scan rename $name
  incr swapped
}

# The tiles are hardened with their own chains and the clock gates take
# scan_en as their test enable, so neither is swapped.
set left 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell [$master getName]
  if {[$master isSequential] && ![$master isBlock] &&
      ![string match sg13g2_sdf* $cell] && ![string match sg13g2_slgcp* $cell]} {
    puts "scan_swap: [$inst getName] ($cell) has no scan twin"
    incr left
  }
}
puts "scan_swap: $swapped spine flops swapped ([join [dict keys $twins] {, }]), $left sequential cells left without scan"
if {!$swapped || $left} {
  error "scan_swap: $swapped flops swapped and $left sequential cells cannot join a chain"
}

# constraints again
# Each swapped flop is a new instance, so the exceptions that named the old
# one are gone until the constraints are read again.
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
