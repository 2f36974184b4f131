foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# The images are drawn once the viewer has started, which save_image needs.
proc draw_pictures {} {
  set stem $::env(PICTURE_STEM)

  # whole tile: cells, macros, keep-outs and the grid
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Nets/Power" visible true
  gui::set_display_controls "Nets/Ground" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::fit
  save_image -width 1400 ${stem}_layout.png

  # spare clusters over the cells
  select -type Inst -name spare_c* -highlight 0
  save_image -width 1400 ${stem}_spares.png
  gui::clear_highlights -1

  # placement density
  gui::set_display_controls "Layers/*" visible false
  gui::set_heatmap Placement ShowLegend 1
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  save_image -width 1400 ${stem}_density.png
  gui::set_display_controls "Heat Maps/Placement Density" visible false

  # congestion
  # The router's report marks each gcell edge that it left over its adjusted
  # capacity; the marks are drawn over the bare outline.
  if {[info exists ::env(CONGESTION)] && [file exists $::env(CONGESTION)]} {
    set category [odb::dbMarkerCategory_fromTR [[ord::get_db] getChip] congestion $::env(CONGESTION)]
    gui::select_marker_category $category
    gui::set_display_controls "Instances/*" visible false
    gui::set_display_controls "Nets/*" visible false
    save_image -width 1400 ${stem}_congestion.png
  }
}

gui::show draw_pictures false
