# ECO route and slew repair at both corners

source [file join [file dirname [info script]] load.tcl]
read_abstracts
load_stage_corners 3_repair_hold

set block [ord::get_db_block]
set report_dir $build_dir/reports
set start [start_instances]
write_lines $report_dir/eco_resized.txt {}
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route the hold cells, globally in full as the released ECO route does
global_route -allow_congestion
route_eco $start

read_extraction hold
report_slack hold

# Repair slew, capacitance and setup on the ECO's nets at both corners and route the changes
# Slew repair alone took 1.5 ns of setup from the clip counter, so setup is
# repaired after it, and again on the routed wires while it keeps less than
# its margin, with the released gates on the failing paths sized up in place.
keep_npc_cells
for {set round 1} {$round <= $eco_repair_rounds} {incr round} {
  global_route -start_incremental
  hold_start $start [touched_nets]
  if {$round == 1} {
    repair_design_all
  }
  repair_timing -setup -setup_margin $setup_margin_after_tree -max_utilization $max_utilization -skip_cell_moves
  release_start $start
  if {[worst_slack -max -corner slow] < $setup_margin_after_tree} {
    add_resized [upsize_in_place $start $setup_margin_after_tree]
  }
  place_new_cells $start
  global_route -end_incremental
  route_eco $start
  read_extraction round$round
  report_slack round$round
  if {[worst_slack -max -corner slow] >= $setup_margin_after_tree} break
}

save_stage 3_repair
