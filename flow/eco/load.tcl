# ECO procedures on the routed top

source [file join [file dirname [info script]] .. top load.tcl]

# Prefix of the cells and nets that the ECO adds
set eco_prefix eco_

# Most rounds of setup repair on the routed wires
set eco_repair_rounds 6

# Most new registers on one clock leaf net
# With eight on each of the summer's east leaves, the clock slew at the
# clip counter reached 153 ps at tt_025C_1v80 in sign-off, over the 150 ps limit.
set eco_clock_loads 6

# Longest new wire without a buffer, in um, about a third of the die's width
set eco_max_wire_length 800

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
# The patch's removed cells leave out, since later repairs may give their names to new cells.
proc start_instances {} {
  global build_dir
  set block [ord::get_db_block]
  set removed [dict create]
  if {[file exists $build_dir/reports/eco_removed.txt]} {
    foreach line [read_names $build_dir/reports/eco_removed.txt] {
      dict set removed [lindex $line 0] 1
    }
  }
  set insts {}
  foreach name [read_names $build_dir/reports/eco_start_cells.txt] {
    if {[dict exists $removed $name]} continue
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
# A released cell counts as moved where its outline's corner or its
# orientation differs from the start's, which the patch stage notes.
proc place_new_cells {start} {
  global build_dir
  set locked [lock_cells $start]
  detailed_placement
  unlock_cells $locked
  set places [dict create]
  set file [open $build_dir/reports/eco_start_places.txt]
  foreach line [split [string trim [read $file]] "\n"] {
    dict set places [lindex $line 0] [lrange $line 1 end]
  }
  close $file
  set moved {}
  foreach inst $start {
    set box [$inst getBBox]
    if {[list [$box xMin] [$box yMin] [$inst getOrient]] ne [dict get $places [$inst getName]]} {
      lappend moved [$inst getName]
    }
  }
  puts "released cells moved: [llength $moved]"
  if {[llength $moved]} { error "released cells moved: [lrange $moved 0 9]" }
  check_placement -verbose
}

# Keep repair off the released cells and off the nets that the ECO left alone
# The released cells are locked as well: repair otherwise nudged two of them
# by a site while it legalized its own buffers.
proc hold_start {start touched} {
  set block [ord::get_db_block]
  foreach inst $start {
    $inst setDoNotTouch 1
  }
  set ::held_locked [lock_cells $start]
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
  unlock_cells $::held_locked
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

# Size up released gates on the failing paths in place, where their row has room to the east
# Repair leaves the released cells alone, but the clip counter's path runs
# through the summer's own adder, whose gates were sized for the output
# register's slack. A gate takes the next drive strength that fits beside
# it, so that no released cell moves. Returns the resized cells.
proc upsize_in_place {start margin} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set released [dict create]
  foreach inst $start {
    dict set released [$inst getName] $inst
  }
  set names [dict create]
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 200 -endpoint_path_count 1 -slack_max $margin] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[catch {get_cells -of_objects $pin} cell] || ![llength $cell]} continue
      set name [get_full_name $cell]
      if {[dict exists $released $name]} { dict set names $name 1 }
    }
  }

  # Rows as intervals of the cells that stand in them
  set rows [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  set resized {}
  foreach name [dict keys $names] {
    set inst [dict get $released $name]
    set master [$inst getMaster]
    if {![regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_([0-9]+)$} [$master getName] -> base drive]} continue
    if {[regexp {__(s?df|s?dl|sdlclkp|clk|tap|conb|diode|fill|dlygate|dlymetal)} [$master getName]]} continue
    set row [[$inst getBBox] yMin]
    foreach size {2 4 8 16} {
      if {$size <= $drive} continue
      set bigger [$db findMaster ${base}_$size]
      if {$bigger eq "NULL" || [$bigger getHeight] != [$master getHeight]} continue

      # Swap with the outline's corner kept, and swap back where the cell now meets another
      # A mirrored cell would grow to the west, and its corner would move.
      set corner [$inst getBBox]
      set corner [list [$corner xMin] [$corner yMin]]
      $inst swapMaster $bigger
      $inst setLocation {*}$corner
      set box [$inst getBBox]
      set fits [expr {[$box xMin] >= [[$block getCoreArea] xMin] && [$box xMax] <= [[$block getCoreArea] xMax]}]
      foreach interval [dict get $rows $row] {
        lassign $interval low high other
        if {$other ne $inst && $low < [$box xMax] && $high > [$box xMin]} { set fits 0 }
      }
      if {!$fits} {
        $inst swapMaster $master
        $inst setLocation {*}$corner
        continue
      }
      set intervals [lmap interval [dict get $rows $row] {expr {[lindex $interval 2] eq $inst ? [continue] : $interval}}]
      dict set rows $row [linsert $intervals 0 [list [$box xMin] [$box xMax] $inst]]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
      lappend resized "$name [$master getName] [$bigger getName]"
      break
    }
  }
  puts "released gates sized up in place: [llength $resized]"
  return $resized
}

# Released cells sized up in place, kept in a report for each stage
proc add_resized {lines} {
  global build_dir
  set path $build_dir/reports/eco_resized.txt
  set old [expr {[file exists $path] ? [read_names $path] : {}}]
  write_lines $path [lsearch -all -inline -not -exact [concat $old $lines] {}]
  foreach line $lines {
    add_touched_nets [lmap iterm [[[ord::get_db_block] findInst [lindex $line 0]] getITerms] {
      expr {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND} ? [continue] : [[$iterm getNet] getName]}
    }]
  }
}
