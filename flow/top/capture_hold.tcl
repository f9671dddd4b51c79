# Top level hold repair of the capture cycle, on global routes

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] capture.tcl]
read_abstracts
set report_dir $build_dir/reports
file mkdir $report_dir

# Load the shift-repaired top in func and scan_capture at both corners and repair capture's hold
# In capture the clk_reg and clk_core flops share the test clock, and the
# register port's crossings into clk_core miss hold. func's setup bounds on
# the same paths (10 ns) are loaded with them, so that the repair keeps them.
lassign [prepare_capture_repair 5_shift $capture_hold_margin 0] registers paths before
set capture_repair_options {}
run_capture_repair $capture_hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the crossings and stop where a func bound is missed
check_capture_repair $report_dir/capture_crossings_grt.txt $paths $before
save_stage 5_capture
