# Metal-only change of the routed top

source [file join [file dirname [info script]] .. top load.tcl]

set mapping_file $::env(TE_MAPPING_FILE)
set report_dir $build_dir/reports
file mkdir $report_dir

# Read the lines of a file, blank ones left out
proc read_lines {path} {
  set file [open $path]
  set lines [split [string trim [read $file]] "\n"]
  close $file
  return [lsearch -all -inline -not -exact $lines ""]
}

proc write_lines {path lines} {
  set file [open $path.tmp w]
  foreach line $lines {
    puts $file $line
  }
  close $file
  file rename -force $path.tmp $path
}

# Read a mapping: one operation a line, '#' starts a comment
# Returns {line_number operation arguments...} for each line. Only 'net NAME'
# and 'connect INSTANCE PIN NET' exist, so a line that would add, remove,
# move or resize a cell, or any other line, stops the stage here.
proc read_mapping {path} {
  set words_by_operation {net 2 connect 4}
  set operations {}
  set number 0
  set file [open $path]
  set text [read $file]
  close $file
  foreach line [split $text "\n"] {
    incr number
    set body [string trim [lindex [split $line "#"] 0]]
    if {$body eq ""} continue
    set words [regexp -all -inline {\S+} $body]
    set operation [lindex $words 0]
    if {![dict exists $words_by_operation $operation]} {
      error "$path:$number: '$operation' is no mapping operation (net, connect): $line"
    }
    if {[llength $words] != [dict get $words_by_operation $operation]} {
      error "$path:$number: '$operation' takes [expr {[dict get $words_by_operation $operation] - 1}] names: $line"
    }
    lappend operations [list $number {*}$words]
  }
  if {![llength $operations]} {
    error "$path: no operation"
  }
  puts "mapping $path: [llength $operations] operations"
  return $operations
}

# Every cell as name, master, location, orientation and status, sorted
proc cell_record {} {
  set lines {}
  foreach inst [[ord::get_db_block] getInsts] {
    lassign [$inst getLocation] x y
    lappend lines "[$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]"
  }
  return [lsort $lines]
}

# Stop where a cell was added, removed, moved, turned or resized against a record
proc check_cells {record_file} {
  set start [read_lines $record_file]
  set now [cell_record]
  if {$start eq $now} {
    puts "cells as at the start: [llength $now]"
    return
  }
  set start_by_name [dict create]
  foreach line $start {
    dict set start_by_name [lindex $line 0] $line
  }
  set differences {}
  foreach line $now {
    set name [lindex $line 0]
    if {![dict exists $start_by_name $name]} {
      lappend differences "added: $line"
    } elseif {[dict get $start_by_name $name] ne $line} {
      lappend differences "changed: [dict get $start_by_name $name] -> $line"
    }
    dict unset start_by_name $name
  }
  dict for {name line} $start_by_name {
    lappend differences "removed: $line"
  }
  foreach line [lrange $differences 0 19] {
    puts "  $line"
  }
  error "[llength $differences] cells differ from $record_file"
}

# Instance pin of a mapping line, or a stop naming the line
proc mapping_pin {number instance pin} {
  set inst [[ord::get_db_block] findInst $instance]
  if {$inst eq "NULL"} {
    error "mapping line $number: no instance $instance"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "mapping line $number: $instance ([[$inst getMaster] getName]) has no pin $pin"
  }
  # Keep supplies and clock pins, so that the grid and the clock tree stay as released
  set type [[$iterm getMTerm] getSigType]
  if {$type ne "SIGNAL"} {
    error "mapping line $number: $instance/$pin is a $type pin, and only signal pins may move"
  }
  return $iterm
}

# Drivers of a net: output pins of cells and input ports
proc net_drivers {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] in {OUTPUT INOUT}} {
      lappend drivers "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} {
      lappend drivers [$bterm getName]
    }
  }
  return $drivers
}

# Count the diode cells of the design
proc diode_cells {} {
  global diode_cell
  llength [lsearch -all -exact [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}] $diode_cell]
}

# Nets that a mapping touches, as written by the connect stage
proc touched_nets {} {
  global report_dir
  set block [ord::get_db_block]
  set nets {}
  foreach line [read_lines $report_dir/touched_nets.txt] {
    set net [$block findNet [lindex $line 0]]
    if {$net eq "NULL"} {
      error "touched net [lindex $line 0] is not in the design"
    }
    lappend nets $net
  }
  return $nets
}

# Put back dont_touch where the connect stage lifted it
proc restore_dont_touch {} {
  global report_dir
  set block [ord::get_db_block]
  set count 0
  foreach line [read_lines $report_dir/dont_touch_lifted.txt] {
    lassign $line kind name
    set object [expr {$kind eq "cell" ? [$block findInst $name] : [$block findNet $name]}]
    if {$object eq "NULL"} {
      error "$kind $name, whose dont_touch was lifted, is not in the design"
    }
    $object setDoNotTouch 1
    incr count
  }
  puts "dont_touch put back on $count cells and nets"
}

# Stop on any antenna violation, rule violation or wiring fault, or on a cell that differs from the start
# The open check stands in the router's hook, and without it the stage stops.
proc check_route {} {
  global report_dir
  set antennas [check_antennas -report_file $report_dir/antenna_route.rpt]
  puts "antenna violations after routing: $antennas"
  drt::check_drc -output_file $report_dir/route_check.rpt
  set drc [llength [lsearch -all -regexp [read_lines $report_dir/route_check.rpt] {^\s*violation type:}]]
  if {$drc == 0 && [file size $report_dir/route_check.rpt] > 0} {
    error "route check report $report_dir/route_check.rpt has lines but no violation was read from it"
  }
  puts "route rule violations: $drc"
  if {[info commands wiring_faults] eq ""} {
    error "no open check: the router's hook trigger_edge_route defines no wiring_faults"
  }
  set opens [wiring_faults]
  puts "wiring faults: $opens"
  check_cells $report_dir/start_cells.txt
  if {$antennas || $drc || $opens} {
    error "routing left $antennas antenna violations, $drc rule violations and $opens wiring faults"
  }
}
