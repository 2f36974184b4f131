# strong drivers for detoured leaf nets
# Global routing can take a leaf net of the tree far round the crowded
# channels beside the SRAMs, which placement never showed: a net of eight tag
# flops once went 480 um east round a tag SRAM, and its flops saw 179 ps of
# clock slew at the typical corner against the 150 ps that sign-off allows.
# Where a register's clock pin reads more than CLOCK_SLEW_LIMIT at the slow
# corner on the global routes, its driver is swapped for the strongest
# buffer, and the nets of the moved cells are routed again.
set limit $::env(CLOCK_SLEW_LIMIT)
set strongest sg13g2_buf_16
global_route -start_incremental
estimate_parasitics -global_routing

set drivers {}
foreach pin [all_registers -clock_pins] {
  if { [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock] } {
    continue
  }
  if { [get_property $pin slew_max] <= $limit } {
    continue
  }
  set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
  if { [get_property $driver ref_name] eq $strongest } {
    puts "clock_slew: [get_full_name $pin] reads [get_property $pin slew_max] ns behind a $strongest already"
  } elseif { [lsearch -exact $drivers $driver] < 0 } {
    lappend drivers $driver
  }
}

foreach driver $drivers {
  puts "clock_slew: [get_full_name $driver] [get_property $driver ref_name] becomes $strongest"
  replace_cell $driver $strongest
}
puts "clock_slew: [llength $drivers] leaf drivers swapped"
detailed_placement
global_route -end_incremental
