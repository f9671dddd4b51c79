# Picture of the placed top

source [expr {[info exists ::env(TOP_SETTINGS)] ? $::env(TOP_SETTINGS) : [file join [file dirname [info script]] settings.tcl]}]

# Read the abstracts and the placed design
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_lef $pll_lef
read_lef $partition_lef
read_def $build_dir/3_place.def

# Draw macros, cells, blockages and pins, without the grid and wires
# The display controls act only in the viewer, so the drawing runs inside it.
proc draw_picture {} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Blockages/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -width 1200 $::env(TOP_IMAGE)
}
gui::show draw_picture false
puts "picture written: $::env(TOP_IMAGE)"
