read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(TILE_LEF)
read_def $::env(LAYOUT_DEF)

# views
# The hub views reach 450 um from the centre, past the hub radius, so that the arms' entries show too.
set die [[ord::get_db_block] getDieArea]
set die_area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
set centre_x [ord::dbu_to_microns [expr { ([$die xMin] + [$die xMax]) / 2 }]]
set centre_y [ord::dbu_to_microns [expr { ([$die yMin] + [$die yMax]) / 2 }]]
set reach 450
set hub_area [list [expr { $centre_x - $reach }] [expr { $centre_y - $reach }] \
  [expr { $centre_x + $reach }] [expr { $centre_y + $reach }]]

# whole die
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/Metal5" visible true
gui::set_display_controls "Layers/TopMetal1" visible true
gui::set_display_controls "Layers/TopMetal2" visible true
save_image -area $die_area -width 1400 $::env(PICTURES)/$::env(PICTURE_STEM)_layout.png

# nets of a change of the metal layers
# ECO_NETS names a file of changed nets, one a line with its state; they are
# highlighted on Metal1 to Metal3 over the band of the die that holds them.
if { [info exists ::env(ECO_NETS)] } {
  set block [ord::get_db_block]
  set band {}
  set stream [open $::env(ECO_NETS)]
  while { [gets $stream line] >= 0 } {
    if { [string match "#*" $line] || $line eq "" } {
      continue
    }
    set net [$block findNet [lindex [split $line "\t"] 0]]
    if { $net eq "NULL" } {
      error "pictures: no net [lindex [split $line "\t"] 0]"
    }
    select -type Net -name [$net getName] -highlight 0
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      if { [[[$iterm getInst] getMaster] getType] eq "CORE" } {
        lappend band [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]
      }
    }
  }
  close $stream
  gui::set_display_controls "Layers/*" visible false
  foreach layer {Metal1 Metal2 Metal3} {
    gui::set_display_controls "Layers/$layer" visible true
  }
  gui::set_display_controls "Instances/*" visible false
  gui::set_display_controls "Nets/*" visible false
  set band [lsort -real $band]
  set eco_area [list 0 [expr { [lindex $band 0] - 20 }] [lindex $die_area 2] [expr { [lindex $band end] + 20 }]]
  save_image -area $eco_area -width 2400 $::env(PICTURES)/$::env(PICTURE_STEM)_nets.png
}
if { $::env(PICTURE_STEM) ne "ebs_top" } {
  exit
}

# hub placement and density
gui::set_display_controls "Layers/*" visible false
save_image -area $hub_area -width 1200 $::env(PICTURES)/ebs_top_hub.png
gui::set_heatmap Placement ShowLegend 1
gui::set_display_controls "Heat Maps/Placement Density" visible true
save_image -area $hub_area -width 1200 $::env(PICTURES)/ebs_top_hub_density.png
gui::set_display_controls "Heat Maps/Placement Density" visible false

# congestion
# The router's report marks each gcell edge that it left over capacity; these marks are drawn over the die
# and over the hub.
if { [file exists $::env(CONGESTION)] } {
  set category [odb::dbMarkerCategory_fromTR [[ord::get_db] getChip] congestion $::env(CONGESTION)]
  gui::select_marker_category $category
  gui::set_display_controls "Instances/*" visible false
  save_image -area $die_area -width 1400 $::env(PICTURES)/ebs_top_congestion.png
  save_image -area $hub_area -width 1200 $::env(PICTURES)/ebs_top_hub_congestion.png
} else {
  puts "pictures: the router wrote no congestion report"
}
