# keep-outs over the tiles released
# They held the spine's straps off the tiles while the grid was built; the signal routes may now use
# TopMetal1 there again.
set released 0
foreach obstruction [[ord::get_db_block] getObstructions] {
  if { [[[$obstruction getBBox] getTechLayer] getName] eq "TopMetal1" } {
    odb::dbObstruction_destroy $obstruction
    incr released
  }
}
puts "grid: released $released keep-outs over the tiles"

source [file join [file dirname [info script]] port_buffers.tcl]
