# Top level global route, repair and antennas

source [file join [file dirname [info script]] load.tcl]
read_abstracts
load_stage_corners 4_cts

set report_dir $build_dir/reports
file mkdir $report_dir

# Route globally with a tenth of met1 to met4 held back
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $report_dir/congestion_grt.rpt -allow_congestion

# Repair on the routed estimate at both corners
estimate_parasitics -global_routing
global_route -start_incremental
repair_design_all
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization

# Repair slew again on the nets that timing repair rebuffered
# A rebuffered net of test_mode ran 1.5 mm from one inverter in the south SRAM
# channel to u_harm0 and reached 1.27 ns of slew at sign-off (run top_routed).
repair_design_all
detailed_placement
global_route -end_incremental -allow_congestion

# Repair antennas with a margin below the ratios
repair_antennas $diode_cell -ratio_margin $antenna_margin
detailed_placement
check_placement -verbose
check_antennas -report_file $report_dir/antenna_grt.rpt

# Report the slack on the routed estimate
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
save_stage 5_grt
