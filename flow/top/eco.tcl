# Top level hold ECO on the routed database

source [file join [file dirname [info script]] load.tcl]
read_abstracts

# Load the routed top at the fast corner alone, as sign-off times it
# The flow's sessions load both corners, and the routed top of run
# top_station_trial still missed hold at ff_n40C_1v95 by 0.043 ns on
# reg_wdata[2], which its estimate before detailed routing read as met.
read_views $eco_corner
read_db $build_dir/6_route.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $wire_rc_file
set_dont_use $dont_use_cells
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
set_placement_padding -masters $tie_cell -left 1 -right 1
puts "loaded 6_route at $eco_corner"

set report_dir $build_dir/reports
file mkdir $report_dir

# Extract the routed wires with the corner's rules and time on them
# The timer reads extracted wires only from SPEF.
extract_parasitics -ext_model_file [dict get $rcx_rules_by_corner $eco_corner]
write_spef $report_dir/eco_before.spef
read_spef $report_dir/eco_before.spef
report_worst_slack -min
report_worst_slack -max

# Repair hold on the extracted wires and legalize
keep_npc_cells
repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $max_utilization
detailed_placement
check_placement -verbose

# Route the top again with the new cells
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion
detailed_route -output_drc $report_dir/eco_drc.rpt -bottom_routing_layer $min_layer -top_routing_layer $max_layer -verbose 1

# Repair antennas on the routed wires and route again
for {set round 1} {$round <= $antenna_rounds} {incr round} {
  set antennas [check_antennas]
  puts "antenna violations before round $round: $antennas"
  if {!$antennas} break
  repair_antennas $diode_cell -ratio_margin $antenna_margin -diode_only
  detailed_placement
  detailed_route -output_drc $report_dir/eco_drc.rpt -bottom_routing_layer $min_layer -top_routing_layer $max_layer -verbose 1
}
set antennas [check_antennas -report_file $report_dir/antenna_eco.rpt]
puts "antenna violations after the ECO: $antennas"
detailed_route -check_only -output_drc $report_dir/eco_check.rpt

# Report hold again on the new wires
extract_parasitics -ext_model_file [dict get $rcx_rules_by_corner $eco_corner]
write_spef $report_dir/eco_after.spef
read_spef $report_dir/eco_after.spef
report_worst_slack -min
save_stage 6_eco
