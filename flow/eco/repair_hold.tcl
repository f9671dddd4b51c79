# ECO hold repair at the fast corner

source [file join [file dirname [info script]] load.tcl]
read_abstracts

# Load the routed ECO at the fast corner alone, as the released hold ECO does
read_views $eco_corner
read_db $build_dir/3_repair_setup.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $wire_rc_file
set_dont_use $dont_use_cells
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
set_placement_padding -masters $tie_cell -left 1 -right 1
puts "loaded 3_repair_setup at $eco_corner"

set report_dir $build_dir/reports
set start [start_instances]

# Time the extracted wires
extract_parasitics -ext_model_file [dict get $rcx_rules_by_corner $eco_corner]
write_spef $report_dir/eco_hold_before.spef
read_spef $report_dir/eco_hold_before.spef
puts [format "FIGURE hold_fast_before_ns %.3f" [worst_slack -min]]
puts [format "FIGURE setup_fast_before_ns %.3f" [worst_slack -max]]

# Repair hold on the ECO's nets alone and legalize the new cells
keep_npc_cells
hold_start $start [touched_nets]
repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $max_utilization -skip_size_down -skip_cell_moves
release_start $start
place_new_cells $start
add_touched_nets [unrouted_nets]

save_stage 3_repair_hold
