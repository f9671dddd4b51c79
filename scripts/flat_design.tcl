# Flat design across both levels

# Files by default, each overridden by its environment variable
set flat_files {
  FLAT_TOP_NETLIST       build/top/final/blff_top.v
  FLAT_TOP_SPEF          build/top/final/blff_top.spef
  FLAT_PARTITION_NETLIST build/harmonic/final/blff_harmonic.v
  FLAT_PARTITION_SPEF    build/harmonic/final/blff_harmonic.spef
  FLAT_SRAM_LIB          build/top/kit/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
}
foreach {name value} $flat_files {
  if {[info exists ::env($name)]} { set value $::env($name) }
  set flat($name) $value
}
set flat_mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set flat_reports [expr {[info exists ::env(FLAT_REPORTS)] ? $::env(FLAT_REPORTS) : "build/checks/flat"}]
set flat_sdc constraints/blff_top.sdc
set partition_master blff_harmonic
set kit_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

# Read the views of each corner, both netlists and the constraints of the mode
# The partition enters as its netlist, never as its timing view, so that its
# own paths are timed on its own wires.
proc read_flat_design {corners} {
  global flat flat_mode flat_sdc kit_lib_dir
  foreach file [list {*}[lmap {name value} [array get flat] {set value}] $flat_sdc] {
    if {![file readable $file]} { error "flat design: missing $file" }
  }
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $kit_lib_dir/sky130_fd_sc_hd__$corner.lib
    read_liberty -corner $corner $flat(FLAT_SRAM_LIB)
    read_liberty -corner $corner views/pll/blff_pll_$corner.lib
  }
  read_verilog $flat(FLAT_PARTITION_NETLIST)
  read_verilog $flat(FLAT_TOP_NETLIST)
  link_design -hier blff_top
  puts "linked $flat(FLAT_TOP_NETLIST) with $flat(FLAT_PARTITION_NETLIST)"

  set ::MODE $flat_mode
  set ::clock_tree_built 1
  read_sdc $flat_sdc
  set_propagated_clock [all_clocks]
  puts "read $flat_sdc in mode $flat_mode"
}

# Master of the top's SRAMs, which must all be of one kind and be the master of the SRAM view read
proc flat_sram_master {} {
  global flat
  set masters [lsort -unique [lmap cell [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"] {
    get_property $cell ref_name
  }]]
  if {[llength $masters] != 1} { error "flat design: SRAM masters [join $masters {, }], one expected" }
  set master [lindex $masters 0]
  if {[llength [get_lib_cells -quiet */$master]] == 0} { error "flat design: $master is not in $flat(FLAT_SRAM_LIB)" }
  return $master
}

# SPEF of a level at a corner
# A level's one extraction serves every corner, unless FLAT_TOP_SPEF_CORNER or
# FLAT_PARTITION_SPEF_CORNER names a file of that corner's own.
proc corner_spef {name corner} {
  global flat
  set file $flat($name)
  if {[info exists ::env(${name}_$corner)]} { set file $::env(${name}_$corner) }
  if {![file readable $file]} { error "flat design: missing $file" }
  return $file
}

# Read the top's parasitics and each partition copy's by its path
proc read_flat_parasitics {corners} {
  global partition_master
  set partitions [lsort [lmap cell [get_cells -filter "ref_name == $partition_master"] {get_full_name $cell}]]
  if {[llength $partitions] != 4} { error "flat design: [llength $partitions] copies of $partition_master, 4 expected" }
  foreach corner $corners {
    set top_spef [corner_spef FLAT_TOP_SPEF $corner]
    set partition_spef [corner_spef FLAT_PARTITION_SPEF $corner]
    read_spef -corner $corner $top_spef
    foreach partition $partitions {
      read_spef -corner $corner -path $partition $partition_spef
    }
    puts "read $top_spef and $partition_spef for [join $partitions {, }] at $corner"
  }
  return $partitions
}

# Fail on a driver whose net has loads but no extracted wire
# A floating output, such as the unused pin of a tie cell, has nothing to annotate.
proc check_annotation {} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set section ""
  set sections {}
  set missing {}
  set floating 0
  foreach line [split $text "\n"] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
      set section $kind
      lappend sections $kind
      continue
    }
    set name [string trim $line]
    if {$name eq "" || $section eq ""} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { set pin [get_ports -quiet $name] }
    if {$pin eq ""} {
      lappend missing "$name (neither pin nor port)"
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    set loads [expr {$net eq "" ? {} : [get_pins -quiet -of_objects $net -filter "direction == input"]}]
    if {[llength $loads] == 0} {
      incr floating
    } else {
      lappend missing "$name ($section)"
    }
  }
  if {[lsort $sections] ne {{partially unannotated} unannotated}} {
    error "flat design: the annotation report has no count of unannotated drivers"
  }
  puts [format "%-4s  parasitics: %d loaded drivers without parasitics, %d floating outputs left out" \
    [expr {[llength $missing] ? "FAIL" : "PASS"}] [llength $missing] $floating]
  foreach name [lrange $missing 0 19] {
    puts "  no parasitics: $name"
  }
  return [llength $missing]
}
