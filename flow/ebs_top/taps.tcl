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
