# Top level detailed route

source [file join [file dirname [info script]] load.tcl]
read_abstracts
load_stage_corners 5_grt

set report_dir $build_dir/reports
file mkdir $report_dir

# Route globally again for the guides
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion

# Route in detail on the tracks
detailed_route -output_drc $report_dir/route_drc.rpt -bottom_routing_layer $min_layer -top_routing_layer $max_layer -verbose 1

# Check antennas and the router's rules on the result
set antennas [check_antennas -report_file $report_dir/antenna_route.rpt]
puts "antenna violations after routing: $antennas"
detailed_route -check_only -output_drc $report_dir/route_check.rpt
save_stage 6_route
