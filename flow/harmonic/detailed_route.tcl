# Harmonic partition detailed route

source [file join [file dirname [info script]] load.tcl]
load_stage_corners 8_grt

set report_dir $build_dir/reports
file mkdir $report_dir

# Keep each cell that the NPC check names one site from its west neighbour
set npc_file $build_dir/reports/npc_cells.txt
set file [open $npc_file]
set names [split [string trim [read $file]] "\n"]
close $file
if {[llength $names]} {
  set cells [get_cells $names]
  if {[llength $cells] != [llength $names]} {
    error "[llength $names] cells in $npc_file, [llength $cells] found"
  }
  set_placement_padding -instances $cells -left 1
  detailed_placement
  check_placement -verbose
}
puts "cells kept apart for NPC spacing: [llength $names]"

# Route globally again for the guides
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route

# Route in detail on the tracks
detailed_route -output_drc $report_dir/route_drc.rpt -bottom_routing_layer $min_layer -top_routing_layer $max_layer -verbose 1

# Check antennas and the router's rules on the result
set antennas [check_antennas -report_file $report_dir/antenna_route.rpt]
puts "antenna violations after routing: $antennas"
detailed_route -check_only -output_drc $report_dir/route_check.rpt
save_stage 9_route
