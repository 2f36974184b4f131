# tap arrivals
# The late arrival of the rising clk edge at each tile's clock pin is compared across the four taps at each
# corner; the spread is the tree's own, since every tile has the same insertion delay behind its pin.
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  set arrivals {}
  foreach tile {u_tile0 u_tile1 u_tile2 u_tile3} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 $tile/clk]
    if { ![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> arrival] } {
      utl::error FLW 851 "no rising clk arrival at $tile/clk in $corner"
    }
    lappend arrivals $arrival
  }
  set spread [expr { [tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals] }]
  puts [format "taps: %s arrival %s ns at u_tile0 to u_tile3, spread %.1f ps" $corner \
    [join [lmap value $arrivals { format %.3f $value }] " "] [expr { $spread * 1000 }]]
  if { $spread > $::env(HTREE_SPREAD_LIMIT) } {
    utl::warn FLW 852 "tap spread at $corner exceeds $::env(HTREE_SPREAD_LIMIT) ns"
  }
}
report_clock_latency -clocks clk -digits 3

# spine registers against the tiles' registers
# A tile's registers see the arrival at its clock pin plus the insertion delay in the tile's slow view, the
# first entry of its max_clock_tree_path table, so the spine's registers are held to that sum at the slow
# corner. The fast corner is reported for the record.
set view [open $::env(TILE_LIB_SLOW)]
set text [read $view]
close $view
if { ![regexp {timing_type : max_clock_tree_path;\s+cell_rise\([^)]*\) \{\s+values\("([-0-9.]+)} $text -> insertion] } {
  utl::error FLW 853 "no max_clock_tree_path in $::env(TILE_LIB_SLOW)"
}
set register_pins {}
foreach pin [get_pins -of_objects [all_registers -clock [get_clocks clk]] -filter "direction == input"] {
  set lib_pin [get_property $pin lib_pin_name]
  if { $lib_pin eq "CLK" && [get_property [get_cells -of_objects $pin] ref_name] ne "ebs_tile" } {
    lappend register_pins $pin
  }
}
foreach corner $::env(CORNERS) {
  set arrivals {}
  foreach pin $register_pins {
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
    if { [regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> arrival] } {
      lappend arrivals $arrival
    }
  }
  if { [llength $arrivals] != [llength $register_pins] } {
    utl::error FLW 854 "[expr { [llength $register_pins] - [llength $arrivals] }] spine registers have no clk arrival in $corner"
  }
  set mean [expr { [tcl::mathfunc::double [::tcl::mathop::+ {*}$arrivals]] / [llength $arrivals] }]
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 u_tile0/clk]
  regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> pin_arrival
  puts [format "spine: %s %d registers at %.3f / %.3f / %.3f ns (min / mean / max), tile pin %.3f ns" $corner \
    [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] $mean [tcl::mathfunc::max {*}$arrivals] $pin_arrival]
  if { $corner eq "slow" } {
    puts [format "spine: slow target %.3f ns (tile pin and the tile's insertion delay of %.3f ns), mean off by %+.3f ns" \
      [expr { $pin_arrival + $insertion }] $insertion [expr { $mean - $pin_arrival - $insertion }]]
  }
}

# hold buffers
# Hold repair inserts delay cells, and names some of its buffers holdN; their share is taken of the
# standard cells' area, without fill, decap, tap and end cells.
set cell_area 0.0
set hold_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { ![string match CORE* [$master getType]] || [$master getType] in {CORE_SPACER CORE_WELLTAP} ||
       [regexp {fill|decap} [$master getName]] } {
    continue
  }
  set area [expr { [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
  set cell_area [expr { $cell_area + $area }]
  if { [regexp {^sg13g2_dlygate} [$master getName]] || [regexp {(^|/)hold[0-9]+$} [$inst getName]] } {
    set hold_area [expr { $hold_area + $area }]
  }
}
puts [format "htree: hold buffers %.2f%% of cell area (%.0f of %.0f um2)" [expr { 100.0 * $hold_area / $cell_area }] \
  $hold_area $cell_area]
