# Picture of the routed top

source [expr {[info exists ::env(TOP_SETTINGS)] ? $::env(TOP_SETTINGS) : [file join [file dirname [info script]] settings.tcl]}]

# Read the abstracts and the final layout
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_lef $pll_lef
read_lef $partition_lef
read_def $build_dir/final/$design.def

# Find the spare cells
set spares {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_g* [$inst getName]]} { lappend spares [$inst getName] }
}
puts "spare cells marked: [llength $spares]"

# Draw macros, cells and signal wires, without the grid and fill, and mark the spare cells
# The display controls act only in the viewer, so the drawing runs inside it.
proc draw_picture {} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  foreach name $::spares {
    gui::highlight_inst $name 1
  }
  save_image -width 900 $::env(TOP_IMAGE)
}
gui::show draw_picture false
puts "picture written: $::env(TOP_IMAGE)"
