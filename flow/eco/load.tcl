# ECO procedures on the routed top

source [file join [file dirname [info script]] .. top load.tcl]

# Prefix of the cells and nets that the ECO adds
set eco_prefix eco_

# Most rounds of setup repair on the routed wires
set eco_repair_rounds 3

# Read a saved database of another folder, both corners
# load_stage_corners reads from build_dir, so the folder is lent for the call.
proc load_start_corners {path} {
  global build_dir
  set own $build_dir
  set build_dir [file dirname $path]
  load_stage_corners [file rootname [file tail $path]]
  set build_dir $own
}

# Names of the lines of a report, one a line
proc read_names {path} {
  set file [open $path]
  set names [split [string trim [read $file]] "\n"]
  close $file
  return $names
}

proc write_lines {path lines} {
  set file [open $path w]
  foreach line $lines {
    puts $file $line
  }
  close $file
}

# Instances of the released top, kept in a report of the patch
proc start_instances {} {
  global build_dir
  set block [ord::get_db_block]
  set insts {}
  foreach name [read_names $build_dir/reports/eco_start_cells.txt] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { lappend insts $inst }
  }
  return $insts
}

# Lock the released cells, so that legalization moves only the new ones
# Returns the status of each cell that it locked, for unlock_cells.
proc lock_cells {insts} {
  set locked {}
  foreach inst $insts {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc unlock_cells {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Legalize the new cells around the locked released ones and count released cells that moved
proc place_new_cells {start} {
  set before {}
  foreach inst $start {
    lappend before [$inst getLocation]
  }
  set locked [lock_cells $start]
  detailed_placement
  unlock_cells $locked
  set moved 0
  foreach inst $start location $before {
    if {[$inst getLocation] ne $location} { incr moved }
  }
  puts "released cells moved by legalization: $moved"
  if {$moved} { error "legalization moved $moved released cells" }
  check_placement -verbose
}

# Keep repair off the released cells and off the nets that the ECO left alone
proc hold_start {start touched} {
  set block [ord::get_db_block]
  foreach inst $start {
    $inst setDoNotTouch 1
  }
  set free [dict create]
  foreach name $touched {
    dict set free $name 1
  }
  set held 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {![dict exists $free [$net getName]] && ![string match $::eco_prefix* [$net getName]]} {
      $net setDoNotTouch 1
      incr held
    }
  }
  puts "repair kept off [llength $start] released cells and $held nets"
}

proc release_start {start} {
  foreach inst $start {
    $inst setDoNotTouch 0
  }
  foreach net [[ord::get_db_block] getNets] {
    $net setDoNotTouch 0
  }
}

# Nets whose pins the ECO changed, kept in a report for each stage
proc touched_nets {} {
  global build_dir
  read_names $build_dir/reports/eco_nets.txt
}

proc add_touched_nets {names} {
  global build_dir
  set all [lsort -unique [concat [touched_nets] $names]]
  write_lines $build_dir/reports/eco_nets.txt $all
}

# Signal nets with two pins or more and no wire
proc unrouted_nets {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend names [$net getName]
    }
  }
  return $names
}

# Route in detail, repair antennas with diodes beside the locked released cells, and check
proc route_eco {start} {
  global report_dir min_layer max_layer antenna_rounds diode_cell antenna_margin
  add_touched_nets [unrouted_nets]
  detailed_route -output_drc $report_dir/eco_drc.rpt -bottom_routing_layer $min_layer -top_routing_layer $max_layer -verbose 1
  for {set round 1} {$round <= $antenna_rounds} {incr round} {
    set antennas [check_antennas]
    puts "antenna violations before round $round: $antennas"
    if {!$antennas} break
    repair_antennas $diode_cell -ratio_margin $antenna_margin -diode_only
    place_new_cells $start
    add_touched_nets [unrouted_nets]
    detailed_route -output_drc $report_dir/eco_drc.rpt -bottom_routing_layer $min_layer -top_routing_layer $max_layer -verbose 1
  }
  set antennas [check_antennas -report_file $report_dir/eco_antenna.rpt]
  puts "antenna violations left: $antennas"
  detailed_route -check_only -output_drc $report_dir/eco_check.rpt
  set unrouted [unrouted_nets]
  puts "unrouted nets: [llength $unrouted]"
  if {[llength $unrouted]} { error "nets left without wire: [lrange $unrouted 0 9]" }
}

# Extract the routed wires at both corners and time on them
proc read_extraction {tag} {
  global rcx_rules_by_corner report_dir
  foreach {name corner} {slow ss_100C_1v60 fast ff_n40C_1v95} {
    extract_parasitics -ext_model_file [dict get $rcx_rules_by_corner $corner]
    write_spef $report_dir/eco_${tag}_$name.spef
  }
  foreach name {slow fast} {
    read_spef -corner $name $report_dir/eco_${tag}_$name.spef
  }
}

# Report setup and hold at both corners, and the slew and capacitance violators
proc report_slack {tag} {
  puts [format "FIGURE setup_slow_${tag}_ns %.3f" [worst_slack -max -corner slow]]
  puts [format "FIGURE hold_slow_${tag}_ns %.3f" [worst_slack -min -corner slow]]
  puts [format "FIGURE hold_fast_${tag}_ns %.3f" [worst_slack -min -corner fast]]
  report_check_types -max_slew -max_capacitance -violators
}
