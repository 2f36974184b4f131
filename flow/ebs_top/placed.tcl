# scan chains, stitched on the first global placement
source [file join [file dirname [info script]] scan_stitch.tcl]

# placement regions released
# The regions have shaped the global placement; buffers and tree cells added from here on join no region and
# must be free to stand beside the cells they serve.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# west edge port buffers
# The rx and tx ports are wired straight to their tile pins across the die margin, which holds no rows, so
# only the ports on the west edge get a buffer of their own, beside the pin.
set count 0
# The scan outputs already have the buffers that close their chains.
foreach port [get_ports {trig_* apb_* rst_n presetn scan_en scan_in* test_mode}] {
  if { [llength [get_pins -quiet -of_objects [get_nets -of_objects $port]]] == 0 } {
    puts "port buffers: [get_full_name $port] drives nothing yet"
    continue
  }
  if { [get_property $port direction] eq "input" } {
    insert_buffer -buffer_cell $::env(PORT_BUFFER) -net [get_nets -of_objects $port] \
      -buffer_name port_buffer -net_name port_net
  } else {
    insert_buffer -buffer_cell $::env(PORT_BUFFER) -load_pins $port \
      -buffer_name port_buffer -net_name port_net
  }
  incr count
}
# Timing repair removes a buffer that drives one pin, so these are kept.
foreach inst [$block getInsts] {
  if { [string match port_buffer* [$inst getName]] } {
    $inst setDoNotTouch 1
  }
}
puts "port buffers: $count on the west edge"
