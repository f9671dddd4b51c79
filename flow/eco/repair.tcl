# ECO route and slew repair at both corners

source [file join [file dirname [info script]] load.tcl]
read_abstracts
load_stage_corners 3_repair_hold

set block [ord::get_db_block]
set report_dir $build_dir/reports
set start [start_instances]
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route the hold cells, globally in full as the released ECO route does
global_route -allow_congestion
route_eco $start

# Time the routed wires at both corners
proc read_extraction {tag} {
  global rcx_rules_by_corner report_dir
  foreach {name corner} {slow ss_100C_1v60 fast ff_n40C_1v95} {
    extract_parasitics -ext_model_file [dict get $rcx_rules_by_corner $corner]
    write_spef $report_dir/eco_${tag}_$name.spef
  }
  foreach name {slow fast} {
    read_spef -corner $name $report_dir/eco_${tag}_$name.spef
  }
}

proc report_slack {tag} {
  puts [format "FIGURE setup_slow_${tag}_ns %.3f" [worst_slack -max -corner slow]]
  puts [format "FIGURE hold_slow_${tag}_ns %.3f" [worst_slack -min -corner slow]]
  puts [format "FIGURE hold_fast_${tag}_ns %.3f" [worst_slack -min -corner fast]]
  report_check_types -max_slew -max_capacitance -violators
}
read_extraction routed
report_slack before

# Repair slew and capacitance on the ECO's nets at both corners and route the changes
keep_npc_cells
global_route -start_incremental
hold_start $start [touched_nets]
repair_design_all
release_start $start
place_new_cells $start
global_route -end_incremental
route_eco $start

read_extraction final
report_slack after
save_stage 3_repair
