# Top level timing after placement

source [file join [file dirname [info script]] load.tcl]
load_stage 3_place

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
estimate_parasitics -placement
file mkdir $build_dir/reports
set report $build_dir/reports/timing.txt
set out [open $report.tmp w]

# Summarize setup at the slow corner
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts $out [format "setup at %s, placed, ideal clocks: worst slack %.3f ns, total negative slack %.3f ns" $corner $worst $total]
puts $out [format "hold at %s, placed, ideal clocks: worst slack %.3f ns" $corner $hold]

# Count the top's own cells
set cell_count 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  incr cell_count
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts $out [format "own cells placed: %d, %.0f um2 with taps and buffers" $cell_count $cell_area]
foreach clock [all_clocks] {
  set name [get_name $clock]
  puts $out [format "  clock %s period %.3f ns" $name [get_property $clock period]]
}

# List the worst paths with their logic depth and wire span
# The span is the Manhattan distance from the start to the end cell and the
# summed length of the nets along the path, as placed.
proc location {pin} {
  if {[$pin is_top_level_port]} {
    set bterm [[ord::get_db_block] findBTerm [get_full_name $pin]]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
  return [$inst getLocation]
}
proc net_length {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  if {[llength $xs] < 2} { return 0 }
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}
puts $out ""
puts $out [format "%-8s %-48s %-48s %6s %9s %9s" slack start end cells span_um nets_um]
foreach path_end [find_timing_paths -path_delay max -group_path_count 25 -endpoint_path_count 1 -sort_by_slack] {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set pins [lreverse [[$path_end path] pins]]
  set pins [lrange $pins [lsearch -exact $pins $start] end]
  set cells 0
  set wire 0
  set seen {}
  foreach pin $pins {
    if {[$pin is_driver] && ![$pin is_top_level_port]} {
      incr cells
    }
    set net_name [get_full_name [get_nets -of_objects $pin]]
    set net [$::block findNet $net_name]
    if {$net ne "NULL" && $net_name ni $seen} {
      lappend seen $net_name
      incr wire [net_length $net]
    }
  }
  lassign [location $start] x1 y1
  lassign [location $end] x2 y2
  set span [expr {(abs($x2 - $x1) + abs($y2 - $y1)) / double($dbu)}]
  puts $out [format "%-8.3f %-48s %-48s %6d %9.0f %9.0f" [sta::time_sta_ui [$path_end slack]] [get_full_name $start] [get_full_name $end] $cells $span [expr {$wire / double($dbu)}]]
}

# Detail the worst path
puts $out ""
close $out
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $report.tmp
file rename -force $report.tmp $report
puts "timing report: $report"
puts [format "worst setup slack %.3f ns" $worst]
