# Spare gate trial: timing of a routed top in every mode at the slow and fast corners

source [file join [file dirname [info script]] .. top load.tcl]
source [file join [file dirname [info script]] .. top capture.tcl]
read_abstracts

# Time with sign-off's constraints, scan_en held in func
set ::env(BLFF_FLOW) 0
set timing_db $::env(TRIAL_TIMING_DB)
set report_dir $::env(TRIAL_DIR)
set label $::env(TRIAL_LABEL)
set gate_name $::env(TRIAL_GATE)
set build_dir [file dirname $timing_db]
set stage [file rootname [file tail $timing_db]]
set modes {func func_fast scan_shift scan_capture}
load_stage_modes $stage $modes 1

# Count the failing rows of a check report
proc violations {arguments} {
  with_output_to_variable text [list report_check_types {*}$arguments -violators]
  return [regexp -all {\(VIOLATED\)} $text]
}

# Worst slack of a scene over every path group, or 'none' where no path is timed
proc slack_text {kind scene {arguments {}}} {
  set paths [find_timing_paths -path_delay $kind -scene $scene -group_path_count 1 {*}$arguments]
  if {![llength $paths]} {
    return none
  }
  return [format %.3f [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]]
}

# Flops below the trial's gate
set gate_flops {}
foreach pin [get_pins -hierarchical spare_g*_sdfrtp_1_*/CLK] {
  set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 12} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || [$driver getName] eq $gate_name || [$driver findITerm A] eq "NULL"} break
    set net [[$driver findITerm A] getNet]
  }
  if {$driver ne "" && [$driver getName] eq $gate_name} {
    lappend gate_flops [$inst getName]
  }
}
if {![llength $gate_flops]} {
  error "no spare flop below $gate_name"
}

# Check setup, hold, slew, capacitance and fanout in each scene, and the paths into the gate's flops
set rows {}
set misses {}
foreach mode $modes {
  set_mode $mode
  foreach name {slow fast} {
    set scene ${mode}_$name
    set setup [slack_text max $scene]
    set hold [slack_text min $scene]
    set flop_pins [get_pins [lmap flop $gate_flops {list $flop/D $flop/SCD}]]
    set flop_setup [slack_text max $scene [list -to $flop_pins]]
    set flop_hold [slack_text min $scene [list -to $flop_pins]]
    set d_pins [get_pins [lmap flop $gate_flops {list $flop/D}]]
    set d_setup [slack_text max $scene [list -to $d_pins]]
    set d_hold [slack_text min $scene [list -to $d_pins]]
    set slew [violations [list -max_slew -scenes $scene]]
    set capacitance [violations [list -max_capacitance -scenes $scene]]
    set fanout [violations [list -max_fanout -scenes $scene]]
    set row [format "%-12s %-5s %8s %8s %8s %8s %8s %8s %5d %5d %5d" $mode $name $setup $hold $flop_setup $flop_hold \
      $d_setup $d_hold $slew $capacitance $fanout]
    lappend rows $row
    puts "timing $row"
    foreach {kind value} [list setup $setup hold $hold] {
      if {$value ne "none" && $value < 0} { lappend misses "$scene $kind $value ns" }
    }
    foreach {kind count} [list slew $slew capacitance $capacitance fanout $fanout] {
      if {$count} { lappend misses "$scene $kind: $count violations" }
    }
  }
}

# Clock arrival at the gate's flops against the core's other flops in func at the slow corner
set_mode func
unset_timing_derate
set core_arrivals {}
foreach pin [all_registers -clock clk_core -clock_pins] {
  lappend core_arrivals [get_property $pin arrival_max_rise]
}
set gate_arrivals [lmap flop $gate_flops {get_property [get_pins $flop/CLK] arrival_max_rise}]
set arrival_line [format "func slow clock arrival: gate's %d flops %.3f to %.3f ns, all clk_core flops %.3f to %.3f ns" \
  [llength $gate_flops] [tcl::mathfunc::min {*}$gate_arrivals] [tcl::mathfunc::max {*}$gate_arrivals] \
  [tcl::mathfunc::min {*}$core_arrivals] [tcl::mathfunc::max {*}$core_arrivals]]
puts $arrival_line

# Write the summary
set file [open $report_dir/timing_$label.txt w]
puts $file "Timing of $timing_db on extracted parasitics, slacks in ns, and counts of slew, capacitance and fanout violations"
puts $file "Flop columns: the D and SCD pins of the $gate_name flops, then their D pins alone"
puts $file [format "%-12s %-5s %8s %8s %8s %8s %8s %8s %5s %5s %5s" mode corner setup hold flop_su flop_ho d_su d_ho \
  slew cap fanout]
puts $file [join $rows \n]
puts $file $arrival_line
puts $file "misses: [llength $misses]"
foreach miss $misses {
  puts $file "  $miss"
}
close $file
if {[llength $misses]} {
  error "[llength $misses] timing misses in $report_dir/timing_$label.txt"
}
puts "timing met in every mode at both corners: $report_dir/timing_$label.txt"
