set block [ord::get_db_block]
set vertical_layer Metal2
set horizontal_layer Metal3
set die [$block getDieArea]
set die_top [ord::dbu_to_microns [$die yMax]]
set die_middle [expr { ([ord::dbu_to_microns [$die yMin]] + $die_top) / 2 }]

# port pins over their tile pins
# Each rx and tx pin stands on the die edge straight over the tile pin that its net reaches, so the wire
# across the margin is a single straight run on the pin layer. A pin's location is its centre, so the pins
# are set in by half their length to lie within the die.
set port_pattern {^(rx|tx)([0-9])_}
set placed 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { ![regexp $port_pattern $name -> kind port] } {
    continue
  }
  set tile_pin ""
  foreach iterm [[$bterm getNet] getITerms] {
    if { [[[$iterm getInst] getMaster] getName] eq "ebs_tile" } {
      set tile_pin $iterm
    }
  }
  if { $tile_pin eq "" } {
    utl::error FLW 821 "$name reaches no tile pin"
  }
  set box [$tile_pin getBBox]
  set x [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]]
  if { $port < 4 } {
    set y [expr { $die_top - 0.4 }]
  } else {
    set y 0.4
  }
  place_pin -pin_name $name -layer $vertical_layer -location [list $x $y] -pin_size {0.2 0.8}
  incr placed
}
puts "placed $placed port pins over the tile pins"

# west edge, within the horizontal arm
# clk takes the middle of the arm, where the clock trunk runs; the apb group fills the arm above it and the
# trigger, reset and test pins fill it below.
set pitch 0.84
set gap 3.36
place_pin -pin_name clk -layer $horizontal_layer -location [list 0.4 $die_middle] -pin_size {0.8 0.2}

set north_pins {pclk presetn apb_psel apb_penable apb_pwrite}
foreach bus {apb_paddr apb_pwdata apb_prdata} width {12 32 32} {
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend north_pins "$bus\[$bit\]"
  }
}
lappend north_pins apb_pready apb_pslverr

set south_pins {rst_n trig_valid}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend south_pins "trig_event\[$bit\]"
}
lappend south_pins scan_en test_mode
foreach bus {scan_in scan_out} {
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend south_pins "$bus\[$bit\]"
  }
}

set arm_half [expr { $::env(SPINE_HORIZONTAL_ARM_WIDTH) / 2.0 }]
foreach pins [list $north_pins $south_pins] direction {1 -1} {
  set needed [expr { $gap + [llength $pins] * $pitch }]
  if { $needed > $arm_half } {
    utl::error FLW 822 "[llength $pins] pins need $needed um, more than half the arm"
  }
  set offset $gap
  foreach name $pins {
    if { [$block findBTerm $name] eq "NULL" } {
      utl::error FLW 823 "west edge pin $name is not a port"
    }
    set y [expr { $die_middle + $direction * $offset }]
    place_pin -pin_name $name -layer $horizontal_layer -location [list 0.4 $y] -pin_size {0.8 0.2}
    set offset [expr { $offset + $pitch }]
  }
}

# every port placed
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  if { [$bterm getFirstPinPlacementStatus] eq "NONE" } {
    utl::error FLW 824 "port [$bterm getName] has no place on the floorplan"
  }
}
