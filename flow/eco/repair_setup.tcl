# ECO setup and slew repair at both corners

source [file join [file dirname [info script]] load.tcl]
read_abstracts
load_stage_corners 2_route

set report_dir $build_dir/reports
set start [start_instances]
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
read_extraction routed
report_slack routed

# Repair slew, capacitance and setup on the ECO's nets and route the changes
# The copied cones come from synthesis at their smallest sizes and with
# wires that synthesis does not see.
keep_npc_cells
global_route -start_incremental
hold_start $start [touched_nets]
repair_design_all
repair_timing -setup -setup_margin $setup_margin_after_tree -max_utilization $max_utilization -skip_cell_moves
release_start $start
place_new_cells $start
global_route -end_incremental
route_eco $start

read_extraction setup
report_slack setup
save_stage 3_repair_setup
