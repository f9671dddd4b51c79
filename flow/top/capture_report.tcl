# Top level paths between the domains in the capture cycle

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] capture.tcl]
read_abstracts
set report_dir $build_dir/reports
file mkdir $report_dir

# Load the filled top in func and scan_capture at both corners, on extracted wires
load_stage_modes 7_fill [list $::functional_mode scan_capture] 1
set registers [domain_registers]

# Report the worst setup and hold path each way between the domains at each corner
set report [open $report_dir/capture_paths.rpt w]
puts $report "Paths between the clk_reg and clk_core registers in scan_capture, routed top, extraction with the kit's max and min rules"
close $report
set_mode scan_capture
foreach {from to} {clk_reg clk_core clk_core clk_reg} {
  foreach kind {max min} {
    foreach name {slow fast} {
      set paths [find_timing_paths -path_delay $kind -from [dict get $registers $from] -to [dict get $registers $to] \
        -scene scan_capture_$name]
      if {![llength $paths]} {
        error "no $kind path in scan_capture at $name from $from to $to registers"
      }
      set check [expr {$kind eq "max" ? "setup" : "hold"}]
      puts [format "capture %s %s to %s at %s: %.3f ns, %s to %s" $check $from $to $name [get_property $paths slack] \
        [get_full_name [get_property $paths startpoint]] [get_full_name [get_property $paths endpoint]]]
      with_output_to_variable text [list report_checks -path_delay $kind -from [dict get $registers $from] \
        -to [dict get $registers $to] -scene scan_capture_$name -format full_clock_expanded]
      set report [open $report_dir/capture_paths.rpt a]
      puts $report "\n==== $check, $from to $to registers, scan_capture at $name ====\n$text"
      close $report
    }
  }
}
puts "capture paths written: $report_dir/capture_paths.rpt"
