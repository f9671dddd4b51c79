# Top level hold repair in scan shift

source [file join [file dirname [info script]] load.tcl]
read_abstracts

# Load the globally routed top with the constraints of scan shift
# In shift every clock is test_clk, so the clk_reg chain and the scan outputs
# meet the core's later tree, which func can't show.
set ::MODE scan_shift
load_stage_corners 5_grt

# Repair hold at both corners and legalize
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization -skip_size_down
detailed_placement
check_placement -verbose

# Report the slack in shift
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
save_stage 5_shift
