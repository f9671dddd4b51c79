# Timing of the changed top in every mode and corner on extracted parasitics

source [file join [file dirname [info script]] load.tcl]
read_abstracts

# Time with sign-off's constraints, scan_en held in func
set ::env(BLFF_FLOW) 0
set stage_db [expr {[info exists ::env(TE_TIMING_DB)] ? $::env(TE_TIMING_DB) : "$build_dir/2_route.odb"}]
set modes {func scan_shift scan_capture}
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}

# Read the libraries of every corner, the SRAM's typical view once
set libs [dict create]
foreach corner $corners {
  dict set libs $corner [list [dict get $lib_by_corner $corner] $sram_lib [format $pll_lib_pattern $corner] \
    [format $partition_lib_pattern $corner]]
  foreach lib [dict get $libs $corner] {
    if {$lib ne $sram_lib || $corner eq [lindex $corners 0]} {
      read_liberty $lib
    }
  }
}
read_db $stage_db
source $wire_rc_file
puts "loaded $stage_db"

# Extract the routed wires with each corner's rules, in the released files' names
set final_dir $build_dir/final
file mkdir $final_dir
set spef_suffix {ss_100C_1v60 {} tt_025C_1v80 _typical ff_n40C_1v95 _fast}
foreach corner $corners {
  set spef $final_dir/$design[dict get $spef_suffix $corner].spef
  extract_parasitics -ext_model_file [dict get $rcx_rules_by_corner $corner]
  write_spef $spef
  read_spef -name rc_$corner $spef
}

# Load every mode at every corner, one scene each
set ::clock_tree_built 1
foreach mode $modes {
  set_mode $mode
  foreach corner $corners {
    define_scene ${mode}_$corner -mode $mode -liberty [dict get $libs $corner] -spef rc_$corner
  }
  set ::MODE $mode
  read_sdc -mode $mode $sdc_file
  set_propagated_clock [all_clocks]
}

# Count the failing rows of a check report
proc violations {arguments} {
  with_output_to_variable text [list report_check_types {*}$arguments -violators]
  return [regexp -all {\(VIOLATED\)} $text]
}

# Worst recovery or removal slack of a scene, or 'none' where no such path is timed
# The path checks print one slack row per group and no VIOLATED mark, so the
# rows are read, and anything else stops the stage.
proc asynchronous_slack {kind scene} {
  with_output_to_variable text [list report_check_types -$kind -scenes $scene -digits 3]
  if {[string match "*No paths found.*" $text]} {
    return none
  }
  set slacks [regexp -all -inline -line {^asynchronous\s+(-?[0-9.]+)$} $text]
  if {![llength $slacks]} {
    error "no $kind slack read in $scene from: $text"
  }
  return [format %.3f [tcl::mathfunc::min {*}[lmap {line slack} $slacks {set slack}]]]
}

# Slack of a scene, or 'none' where no path is timed
proc slack_text {kind scene} {
  set slack [worst_slack -$kind -scene $scene]
  if {abs($slack) > 1e6} {
    return none
  }
  return [format %.3f $slack]
}

# Check setup, hold, recovery, removal, slew, capacitance and fanout in each scene
set report_dir $build_dir/reports
set rows {}
set misses {}
set paths [open $report_dir/timing_paths.rpt w]
set limits [open $report_dir/timing_limits.rpt w]
foreach mode $modes {
  set_mode $mode
  foreach corner $corners {
    set scene ${mode}_$corner
    set setup [slack_text max $scene]
    set hold [slack_text min $scene]
    set recovery [asynchronous_slack recovery $scene]
    set removal [asynchronous_slack removal $scene]
    set slew [violations [list -max_slew -scenes $scene]]
    set capacitance [violations [list -max_capacitance -scenes $scene]]
    set fanout [violations [list -max_fanout -scenes $scene]]
    set row [format "%-12s %-12s %8s %8s %8s %8s %6d %6d %6d" $mode $corner $setup $hold $recovery $removal $slew \
      $capacitance $fanout]
    lappend rows $row
    puts "timing $row"
    foreach {name value} [list setup $setup hold $hold recovery $recovery removal $removal] {
      if {$value ne "none" && $value < 0} {
        lappend misses "$scene $name $value ns"
      }
    }
    foreach {name count} [list slew $slew capacitance $capacitance fanout $fanout] {
      if {$count} {
        lappend misses "$scene $name: $count violations"
      }
    }

    # Keep the worst paths and the worst limit rows of the scene
    foreach kind {max min} {
      with_output_to_variable text [list report_checks -path_delay $kind -scene $scene -format full_clock_expanded \
        -fields {fanout cap slew}]
      puts $paths "==== $scene [expr {$kind eq "max" ? "setup" : "hold"}] ====\n$text"
    }
    with_output_to_variable text [list report_check_types -recovery -removal -max_slew -max_capacitance -max_fanout \
      -scenes $scene -max_count 3]
    puts $limits "==== $scene ====\n$text"
  }
}
close $paths
close $limits

# Slack and slew on the touched nets in func
set_mode func
set net_rows {}
foreach line [read_lines $report_dir/touched_nets.txt] {
  set name [lindex $line 0]
  if {[[ord::get_db_block] findNet $name] eq "NULL"} {
    lappend net_rows [format "%-34s %8s" $name absent]
    continue
  }
  set row [list $name]
  foreach {kind corner} {max ss_100C_1v60 min ss_100C_1v60 min ff_n40C_1v95} {
    set slacks [lmap path [find_timing_paths -path_delay $kind -through [get_nets $name] -scene func_$corner] {
      get_property $path slack
    }]
    lappend row [if {[llength $slacks]} {format %.3f [tcl::mathfunc::min {*}$slacks]} else {list none}]
  }
  set slews [lmap pin [get_pins -of_objects [get_nets $name]] {get_property $pin slew_max}]
  lappend row [if {[llength $slews]} {format %.3f [tcl::mathfunc::max {*}$slews]} else {list none}]
  lappend net_rows [format "%-34s %8s %8s %8s %8s" {*}$row]
}

# Write the summary
set file [open $report_dir/timing_report.txt w]
puts $file "Timing of $stage_db on extracted parasitics: slacks in ns, and the count of slew, capacitance and fanout violations"
puts $file [format "%-12s %-12s %8s %8s %8s %8s %6s %6s %6s" mode corner setup hold recovery removal slew cap fanout]
foreach row $rows {
  puts $file $row
}
puts $file "\nTouched nets in func: worst setup at ss, hold at ss and ff through the net, largest slew at ss"
puts $file [format "%-34s %8s %8s %8s %8s" net setup_ss hold_ss hold_ff slew_ss]
foreach row $net_rows {
  puts $file $row
}
puts $file "\nMisses: [llength $misses]"
foreach miss $misses {
  puts $file "  $miss"
}
close $file

# Write the routed netlist, physical-only cells left out
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" && ![$master isBlock] || [regexp {tapvpwrvgnd|__fill_|__decap_} [$master getName]]} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical] $final_dir/$design.v

if {[llength $misses]} {
  foreach miss $misses {
    puts "miss: $miss"
  }
  error "[llength $misses] timing misses, report $report_dir/timing_report.txt"
}
file copy -force $report_dir/timing_report.txt $report_dir/timing.txt
puts "timing met in every mode and corner: $report_dir/timing.txt"
