# Top level detailed route

source [file join [file dirname [info script]] load.tcl]
read_abstracts
load_stage_corners 5_capture

set report_dir $build_dir/reports
file mkdir $report_dir

# Keep each cell that the NPC check names one site from its west neighbour
keep_npc_cells
detailed_placement
check_placement -verbose

# Route globally again for the guides
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion

# Route in detail on the tracks
detailed_route -output_drc $report_dir/route_drc.rpt -bottom_routing_layer $min_layer -top_routing_layer $max_layer -verbose 1

# Repair antennas on the routed wires and route again
# The repair at global route left over 500 nets of the long top-level wires
# above the ratios once they were routed.
for {set round 1} {$round <= $antenna_rounds} {incr round} {
  set antennas [check_antennas]
  puts "antenna violations before round $round: $antennas"
  if {!$antennas} break
  # Later rounds use diodes alone, where bridges and repeaters left a few nets over.
  if {$round == 1} {
    repair_antennas $diode_cell -ratio_margin $antenna_margin
  } else {
    repair_antennas $diode_cell -ratio_margin $antenna_margin -diode_only
  }
  detailed_placement
  detailed_route -output_drc $report_dir/route_drc.rpt -bottom_routing_layer $min_layer -top_routing_layer $max_layer -verbose 1
}

# Check antennas and the router's rules on the result
set antennas [check_antennas -report_file $report_dir/antenna_route.rpt]
puts "antenna violations after routing: $antennas"
detailed_route -check_only -output_drc $report_dir/route_check.rpt
save_stage 6_route
