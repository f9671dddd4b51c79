# Top level timing on extracted parasitics

source [file join [file dirname [info script]] load.tcl]
read_abstracts

# Time with sign-off's constraints, scan_en held in func
set ::env(BLFF_FLOW) 0
load_stage_corners 7_fill

set report_dir $build_dir/reports
file mkdir $report_dir $build_dir/final

# Extract the routed wires with the slow and the fast rules
extract_parasitics -ext_model_file [dict get $rcx_rules_by_corner ss_100C_1v60]
write_spef $build_dir/final/$design.spef
extract_parasitics -ext_model_file [dict get $rcx_rules_by_corner ff_n40C_1v95]
write_spef $build_dir/final/${design}_fast.spef
read_spef -corner slow $build_dir/final/$design.spef
read_spef -corner fast $build_dir/final/${design}_fast.spef

# List the endpoints that no constraint reaches
# The partitions' views have no check on rst_n and scan_in, and in func the
# forwarded clocks and the scan data inputs behind scan_en are not timed, so
# the list is kept for the reader, and sign-off judges it.
with_output_to_variable unconstrained [list check_setup -verbose -unconstrained_endpoints]
set file [open $report_dir/final_unconstrained.txt w]
puts $file [string trim $unconstrained]
close $file
puts "unconstrained endpoints: [llength [lrange [split [string trim $unconstrained] \n] 1 end]]"

# Report setup at the slow corner and hold at both
set wns [worst_slack -max -corner slow]
set tns [total_negative_slack -max -corner slow]
set hold_slow [worst_slack -min -corner slow]
set hold_fast [worst_slack -min -corner fast]
puts [format "FIGURE wns_ns %.3f" $wns]
puts [format "FIGURE tns_ns %.3f" $tns]
puts [format "FIGURE hold_slow_ns %.3f" $hold_slow]
puts [format "FIGURE hold_fast_ns %.3f" $hold_fast]
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} > $report_dir/final_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded > $report_dir/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_electrical.rpt
report_design_area

# Report the paths of the cycle start's edge and the START_HELD read
# Only data inputs (D) count as ends, so scan shift and reset recovery paths
# stay out. Registers are found by the names that synthesis gives them, and
# a name that matches nothing stops the stage.
set edge_paths {
  trigger           {adc_cycle_start_q cs_last} *
  cs_last_d         {} cs_last
  start_held_d      {} u_seq.start_held
  read_bit_18       {} {u_regs.core_rdata\[18\]}
  start_held_read   {u_seq.start_held} {u_regs.core_rdata\[18\]}
}
set lines {}
foreach {label from to} $edge_paths {
  set arguments {}
  if {[llength $from]} {
    set cells {}
    foreach name $from {
      set found [get_cells -quiet "${name}\$*"]
      if {![llength $found]} {
        error "edge paths: no register $name"
      }
      lappend cells {*}$found
    }
    lappend arguments -from $cells
  }
  set ends [get_pins -quiet [expr {$to eq "*" ? "*/D" : "${to}\$*/D"}]]
  if {![llength $ends]} {
    error "edge paths: no data input of $to"
  }
  lappend arguments -to $ends
  set setup [get_property [lindex [find_timing_paths {*}$arguments -path_delay max -corner slow] 0] slack]
  set hold [get_property [lindex [find_timing_paths {*}$arguments -path_delay min -corner fast] 0] slack]
  lappend lines [format "%-16s setup ss %+.3f ns  hold ff %+.3f ns" $label $setup $hold]
}
set file [open $report_dir/edge_paths.txt w]
puts $file [join $lines \n]
close $file
puts "edge paths:\n[join $lines \n]"

# Write the netlist, physical-only cells left out
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" && ![$master isBlock] || [regexp {tapvpwrvgnd|__fill_|__decap_} [$master getName]]} {
    lappend physical [$master getName]
  }
}
set physical [lsort -unique $physical]
write_verilog -remove_cells $physical $build_dir/final/$design.v

# Report the clock arrival by group of sinks
report_sink_arrivals $report_dir/clock_sinks_final.txt
set summary [open $report_dir/final_timing.txt w]
puts $summary [format "wns_ns %.3f\ntns_ns %.3f\nhold_slow_ns %.3f\nhold_fast_ns %.3f" $wns $tns $hold_slow $hold_fast]
close $summary
puts "final netlist and SPEF written: $build_dir/final/$design.v, $build_dir/final/$design.spef"
