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
