# Flat timing across both levels

source [file join [file dirname [info script]] flat_design.tcl]

set setup_corner ss_100C_1v60
set hold_corners {ss_100C_1v60 ff_n40C_1v95}
set failed 0

# Load both levels at both corners
read_flat_design $hold_corners
set partitions [read_flat_parasitics $hold_corners]
if {[check_annotation] > 0} { incr failed }

# Report setup and hold by corner
file mkdir $flat_reports
set checks [list [list setup max $setup_corner]]
foreach corner $hold_corners {
  lappend checks [list hold min $corner]
}
foreach check $checks {
  lassign $check kind delay corner
  set worst [worst_slack -$delay -corner $corner]
  set total [total_negative_slack -$delay -corner $corner]
  set report $flat_reports/${flat_mode}_${kind}_$corner.rpt
  report_checks -path_delay $delay -corner $corner -group_path_count 20 -format full_clock_expanded \
    -fields {fanout cap slew} > $report
  if {abs($worst) > 1e6} {
    puts "FAIL  $kind $flat_mode $corner: no constrained path"
    incr failed
    continue
  }
  set verdict [expr {$worst >= 0.0 ? "PASS" : "FAIL"}]
  if {$worst < 0.0} { incr failed }
  puts [format "%-4s  %s %s %s: worst slack %.3f ns, total negative %.3f ns, paths in %s" \
    $verdict $kind $flat_mode $corner $worst $total $report]
  puts [format "FIGURE flat_%s_%s_%s_ns %.3f" $kind $flat_mode $corner $worst]
}

puts "flat timing $flat_mode: [expr {$failed ? "FAIL" : "PASS"}]"
if {$failed} { exit 1 }
