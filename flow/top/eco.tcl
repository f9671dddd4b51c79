# Top level hold ECO on the routed database, at the fast corner

source [file join [file dirname [info script]] load.tcl]
read_abstracts

# Load the routed top at the fast corner alone, as sign-off times it
# The flow's sessions load both corners, and the routed top of run
# top_station_trial still missed hold at ff_n40C_1v95 by 0.043 ns on
# reg_wdata[2], which its estimate before detailed routing read as met.
read_views $eco_corner
read_db $build_dir/6_clock.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $wire_rc_file
set_dont_use $dont_use_cells
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
set_placement_padding -masters $tie_cell -left 1 -right 1
puts "loaded 6_clock at $eco_corner"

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
# Cells are not sized down for hold here: that took a clkbuf_4 on a 335 um
# net of adc_data down to buf_1, and its slew to 0.84 ns at ss_100C_1v60.
keep_npc_cells
repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $max_utilization -skip_size_down
repair_design_all
detailed_placement
check_placement -verbose

# Save the repaired top for routing and the slew repair at both corners
save_stage 6_eco_hold
