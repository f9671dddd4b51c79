# Worst setup path of each unit

# Open a placed or later stage of either level at the slow corner, in the
# flow's mode (MODE), and write the worst path into each unit's registers with
# what limits it: cells in series, the largest fanout on it, the longest wire
# and the share of the time spent in wires.
set level $::env(UNIT_LEVEL)
set stage $::env(UNIT_STAGE)
set report $::env(UNIT_REPORT)
source flow/$level/load.tcl
if {$level eq "top"} {
  read_abstracts
}
load_stage $stage
if {[info exists ::env(UNIT_PROPAGATED)] && $::env(UNIT_PROPAGATED)} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

# Find the worst path to each endpoint, then keep the worst of each unit
set paths [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 -sort_by_slack]
puts "paths read: [llength $paths]"
set worst [dict create]
foreach path $paths {
  set end [get_full_name [get_property $path endpoint]]
  set unit "level's own registers"
  if {![string match */* $end]} {
    set unit "output ports"
  } elseif {[string first . $end] > 0 && [string first . $end] < [string first / $end]} {
    set unit [lindex [split $end "."] 0]
  }
  if {[string match spare_* $end]} {
    set unit "spare flops"
  }
  if {![dict exists $worst $unit]} {
    dict set worst $unit $path
  }
}

# Describe a path by its stages
proc path_row {path} {
  set points [get_property $path points]
  set cells 0
  set fanout_max 0
  set wire_max 0.0
  set wire_total 0.0
  set previous_arrival 0.0
  set previous_output 0
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set direction [get_property $pin direction]
    if {$direction eq "output" || $direction eq "inout"} {
      incr cells
      set net [get_nets -quiet -of_objects $pin]
      if {[llength $net]} {
        set fanout [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        set fanout_max [expr {max($fanout_max, $fanout)}]
      }
      set previous_output 1
    } elseif {$previous_output} {
      set wire [expr {$arrival - $previous_arrival}]
      set wire_max [expr {max($wire_max, $wire)}]
      set wire_total [expr {$wire_total + $wire}]
      set previous_output 0
    }
    set previous_arrival $arrival
  }
  return [list $cells $fanout_max $wire_max $wire_total]
}

set out [open $report w]
puts $out [format "# worst setup path by unit, level %s, stage %s, mode %s, slow corner, placed wires" $level $stage $::env(MODE)]
puts $out [format "%-22s %8s %8s %6s %6s %8s %8s  %s -> %s" unit slack arrival cells fanout wire_max wire_sum start end]
set rows {}
dict for {unit path} $worst {
  lappend rows [list [get_property $path slack] $unit $path]
}
foreach row [lsort -real -index 0 $rows] {
  lassign $row slack unit path
  lassign [path_row $path] cells fanout wire_max wire_total
  puts $out [format "%-22s %8.3f %8.3f %6d %6d %8.3f %8.3f  %s -> %s" $unit $slack [get_property $path arrival] \
    $cells $fanout $wire_max $wire_total [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}
close $out
puts "written: $report"
