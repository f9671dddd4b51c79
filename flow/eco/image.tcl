# Picture of the patched top with the new cells marked

source [file join [file dirname [info script]] .. top settings.tcl]

# Read the abstracts and the final layout
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_lef $pll_lef
read_lef $partition_lef
read_def $build_dir/final/$design.def

# Find the cells that the released top lacks, fill aside
set file [open $build_dir/reports/eco_start_cells.txt]
set start [dict create]
foreach name [split [string trim [read $file]] "\n"] {
  dict set start $name 1
}
close $file
set added {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![dict exists $start [$inst getName]] && ![string match *__fill_* [[$inst getMaster] getName]]} {
    lappend added $inst
  }
}
puts "new cells marked: [llength $added]"

# Draw macros, cells and signal wires dimmed, and mark the new cells
# The display controls act only in the viewer, so the drawing runs inside it.
# A cell is a pixel or two at this scale, so the signal wires are left out
# and the new cells are highlighted over the released ones.
proc draw_picture {} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  foreach inst $::added {
    gui::highlight_inst [$inst getName] 1
  }
  save_image -width 1200 $::env(TOP_IMAGE)
}
gui::show draw_picture false
puts "picture written: $::env(TOP_IMAGE)"
