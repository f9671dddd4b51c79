# Harmonic partition timing at the slow corner, placed parasitics

source [file join [file dirname [info script]] load.tcl]
load_stage 6_place

set report_dir $build_dir/reports
file mkdir $report_dir

# Estimate wires from the placement
estimate_parasitics -placement

# Stop on endpoints that no constraint reaches
with_output_to_variable unconstrained [list check_setup -unconstrained_endpoints]
if {[string trim $unconstrained] ne ""} {
  puts $unconstrained
  error "unconstrained endpoints in the placed partition"
}

# Report setup, then the worst paths and the design rules
set wns [worst_slack -max]
set tns [total_negative_slack -max]
set whs [worst_slack -min]
puts [format "FIGURE wns_ns %.3f" $wns]
puts [format "FIGURE tns_ns %.3f" $tns]
puts [format "FIGURE hold_ns %.3f" $whs]
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} > $report_dir/setup.rpt
report_checks -path_delay min -group_path_count 5 > $report_dir/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt
report_design_area
set summary [open $report_dir/timing.txt w]
puts $summary [format "wns_ns %.3f\ntns_ns %.3f\nhold_ns %.3f" $wns $tns $whs]
close $summary
