# Harmonic partition clock tree and repair

source [file join [file dirname [info script]] load.tcl]
load_stage_corners 6_place

# Build the tree from the clock pin, its skew bounded
set cts_options {}
step_hook cts
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_cell -buf_list $clock_buffer_cells \
  -sink_clustering_enable -balance_levels {*}$cts_options
detailed_placement

# Take the port budgets from the built tree
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Repair setup and hold at both corners
estimate_parasitics -placement
repair_design -max_utilization $max_utilization
repair_timing -setup -setup_margin $setup_margin_after_tree -max_utilization $max_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
detailed_placement
optimize_mirroring
check_placement -verbose

# Report the tree and the slack
set report_dir $build_dir/reports
file mkdir $report_dir
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
save_stage 7_cts
report_clock_tree $report_dir/clock_tree_cts.txt
