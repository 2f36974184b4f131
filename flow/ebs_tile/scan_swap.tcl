# scan flops in place of plain ones
# This runs before the grid is built, whose global connections then reach the
# new cells. SCD stays open until the stitching after the first global placement.
source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_swap: scan_en drives no net"
}

set swapped 0
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {![dict exists $tile_plan::scan_twin $cell]} {
    continue
  }
  set twin [$db findMaster [dict get $tile_plan::scan_twin $cell]]
  set name [$inst getName]
  set scan [odb::dbInst_create $block $twin ${name}__scan]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$scan findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$scan findITerm SCE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan rename $name
  incr swapped
}

set left 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![string match sg13g2_sdf* [$master getName]] && ![$master isBlock]} {
    if {![string match sg13g2_slgcp* [$master getName]]} {
      puts "scan_swap: [$inst getName] ([$master getName]) has no scan twin"
      incr left
    }
  }
}
puts "scan_swap: $swapped flops swapped, $left sequential cells left without scan"
if {$left} {
  error "scan_swap: $left sequential cells cannot join a chain"
}
