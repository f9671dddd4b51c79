# Picture of the changed top

source [file join [file dirname [info script]] .. top settings.tcl]

# Read the abstracts and the changed layout
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_lef $pll_lef
read_lef $partition_lef
read_def $build_dir/final/$design.def

# Find the used spare cells and the nets of the mapping
set file [open $::env(TE_MAPPING_FILE)]
set mapping [read $file]
close $file
set cells {}
set nets {}
foreach line [split $mapping "\n"] {
  set words [regexp -all -inline {\S+} [lindex [split $line "#"] 0]]
  switch -- [lindex $words 0] {
    net { lappend nets [lindex $words 1] }
    connect {
      lappend nets [lindex $words 3]
      if {[string match spare_* [lindex $words 1]]} { lappend cells [lindex $words 1] }
    }
  }
}
set cells [lsort -unique $cells]
set nets [lsort -unique $nets]
set block [ord::get_db_block]
foreach name [concat $cells $nets] {
  if {[$block findInst $name] eq "NULL" && [$block findNet $name] eq "NULL"} {
    error "$name of the mapping is not in $build_dir/final/$design.def"
  }
}
puts "marked: [llength $cells] used spare cells, [llength $nets] nets of the mapping"

# Frame the used cells and the pins of the nets, with a margin
set margin 40.0
set units [$block getDbUnitsPerMicron]
set boxes {}
foreach name $cells {
  lappend boxes [[$block findInst $name] getBBox]
}
foreach name $nets {
  foreach iterm [[$block findNet $name] getITerms] {
    lappend boxes [[$iterm getInst] getBBox]
  }
}
set area [list [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] / $units - $margin}] \
  [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] / $units - $margin}] \
  [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] / $units + $margin}] \
  [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]] / $units + $margin}]]
puts "picture area: $area um"

# Name each spare group that the change uses, beside its cells
set labels [dict create]
foreach name $cells {
  set group [join [lrange [split $name _] 0 1] _]
  set box [[$block findInst $name] getBBox]
  dict lappend labels $group [expr {[$box xMax] / $units}] [expr {[$box yMax] / $units}]
}

# Draw the change's wires alone over the cells, with the used cells highlighted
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
  gui::set_display_controls "Misc/Labels" visible true
  foreach name $::nets {
    gui::focus_net [[ord::get_db_block] findNet $name]
    gui::highlight_net $name 0
  }
  foreach name $::cells {
    gui::highlight_inst $name 1
  }
  dict for {group points} $::labels {
    set xs [lmap {x y} $points {set x}]
    set ys [lmap {x y} $points {set y}]
    set count [expr {[llength $points] / 2}]
    add_label -position [list [expr {[tcl::mathfunc::max {*}$xs] + 4}] [tcl::mathfunc::max {*}$ys]] -anchor "bottom left" \
      -color white -size 14 "$group ([expr {$count == 1 ? "1 cell" : "$count cells"}])"
  }
  save_image -area $::area -width 1200 $::env(TE_IMAGE)
}
gui::show draw_picture false
puts "picture written: $::env(TE_IMAGE)"
