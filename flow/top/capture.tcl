# Capture cycle: sessions with func and scan_capture, crossing paths and func's bounds on them

# Read the libraries of the slow and the fast corner and a stage, then the
# constraints of each mode at both corners as scenes MODE_slow and MODE_fast.
# With func loaded beside scan_capture, hold repair sees func's setup bounds
# on the same paths and keeps them (finding RL-1 of doc/design_review.rst).
# On a routed stage the wires are extracted with each corner's rules first,
# so that the SDC's port budgets count from the routed clock arrivals.
# Functional mode whose setup bounds the capture repair keeps
# The flow builds in func_fast, whose bounds hold func's too on a shorter period.
set ::functional_mode [expr {[info exists ::env(MODE)] && $::env(MODE) in {func func_fast} ? $::env(MODE) : "func"}]

proc load_stage_modes {stage modes routed} {
  global lib_by_corner sram_lib pll_lib_pattern partition_lib_pattern build_dir sdc_file wire_rc_file
  global dont_use_cells min_layer max_layer min_clock_layer tie_cell rcx_rules_by_corner report_dir
  set corners {slow ss_100C_1v60 fast ff_n40C_1v95}
  set libs [dict create]
  foreach {name corner} $corners {
    dict set libs $name [list [dict get $lib_by_corner $corner] $sram_lib [format $pll_lib_pattern $corner] \
      [format $partition_lib_pattern $corner]]
    foreach lib [dict get $libs $name] {
      if {$lib ne $sram_lib || $name eq "slow"} {
        read_liberty $lib
      }
    }
  }
  read_db $build_dir/$stage.odb
  source $wire_rc_file
  set spef [dict create]
  if {$routed} {
    foreach {name corner} $corners {
      extract_parasitics -ext_model_file [dict get $rcx_rules_by_corner $corner]
      write_spef $report_dir/${stage}_capture_$name.spef
      read_spef -name ${name}_rc $report_dir/${stage}_capture_$name.spef
      dict set spef $name [list -spef ${name}_rc]
    }
  }
  set ::clock_tree_built 1
  foreach mode $modes {
    add_mode $mode $libs $spef
  }
  if {!$routed} {
    estimate_parasitics -placement
  }
  set_dont_use $dont_use_cells
  set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
  set_placement_padding -masters $tie_cell -left 1 -right 1
  puts "loaded $stage in modes $modes at corners slow and fast"
}

# Add one mode's scenes and constraints
proc add_mode {mode libs spef} {
  global sdc_file
  set_mode $mode
  foreach name {slow fast} {
    define_scene ${mode}_$name -mode $mode -liberty [dict get $libs $name] \
      {*}[expr {[dict exists $spef $name] ? [dict get $spef $name] : {}}]
  }
  set ::MODE $mode
  read_sdc -mode $mode $sdc_file
  set_propagated_clock [all_clocks]
}

# The registers of each domain, by their clock in func
proc domain_registers {} {
  global capture_domains
  set_mode $::functional_mode
  set registers [dict create]
  foreach clock $capture_domains {
    dict set registers $clock [all_registers -cells -clock $clock]
  }
  return $registers
}

# Capture's hold paths between the domains within reach of a slack, worst
# at either corner, as {startpoint endpoint} pin names
proc crossing_paths {registers slack_max} {
  global capture_domains
  set_mode scan_capture
  set found [dict create]
  foreach {from to} [list {*}$capture_domains [lindex $capture_domains 1] [lindex $capture_domains 0]] {
    foreach name {slow fast} {
      foreach path [find_timing_paths -path_delay min -from [dict get $registers $from] -to [dict get $registers $to] \
          -scene scan_capture_$name -group_path_count 100000 -endpoint_path_count 1 -slack_max $slack_max] {
        dict set found [list [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]] 1
      }
    }
  }
  return [dict keys $found]
}

# For each path: capture hold slack and data arrival at both corners, func setup slack at both
proc path_figures {paths} {
  set figures [dict create]
  foreach pair $paths {
    lassign $pair start end
    set row {}
    foreach mode [list scan_capture $::functional_mode] kind {min max} {
      set_mode $mode
      foreach name {slow fast} {
        set path [find_timing_paths -path_delay $kind -from [get_pins $start] -to [get_pins $end] -scene ${mode}_$name]
        if {![llength $path]} {
          error "no $kind path in $mode at $name from $start to $end"
        }
        lappend row [get_property $path slack] [get_property $path arrival]
      }
    }
    dict set figures $pair $row
  }
  return $figures
}

# Write the crossing paths before and after a repair, and fail where func misses a bound
# Columns: capture hold slack at ss and ff, before and after; delay added at
# ss and ff; func setup slack at ss and ff, before and after.
proc report_crossings {file_name before after} {
  set file [open $file_name w]
  puts $file "# Crossing paths between clk_reg and clk_core registers in scan_capture, in ns"
  puts $file "# startpoint endpoint | capture hold ss ff before | after | delay added ss ff | func setup ss ff before | after"
  set missed {}
  set worst_added 0.0
  dict for {pair row_after} $after {
    set row_before [dict get $before $pair]
    lassign $row_before hold_ss0 arrival_hold_ss0 hold_ff0 arrival_hold_ff0 func_ss0 - func_ff0 -
    lassign $row_after hold_ss1 arrival_hold_ss1 hold_ff1 arrival_hold_ff1 func_ss1 - func_ff1 -
    set added_ss [expr {$arrival_hold_ss1 - $arrival_hold_ss0}]
    set added_ff [expr {$arrival_hold_ff1 - $arrival_hold_ff0}]
    set worst_added [expr {max($worst_added, $added_ss)}]
    puts $file [format "%s %s | %.3f %.3f | %.3f %.3f | %.3f %.3f | %.3f %.3f | %.3f %.3f" {*}$pair \
      $hold_ss0 $hold_ff0 $hold_ss1 $hold_ff1 $added_ss $added_ff $func_ss0 $func_ff0 $func_ss1 $func_ff1]
    if {min($func_ss1, $func_ff1) < 0} {
      lappend missed [format "%s to %s: func setup slack %.3f ns at ss, %.3f ns at ff, %.3f ns added at ss" \
        {*}$pair $func_ss1 $func_ff1 $added_ss]
    }
  }
  close $file
  puts [format "crossing paths: %d, most delay added %.3f ns at ss, func bounds missed: %d" \
    [dict size $after] $worst_added [llength $missed]]
  return $missed
}

# The worst slack of a mode at a corner
proc mode_slack {mode name kind} {
  set_mode $mode
  worst_slack -$kind -scene ${mode}_$name
}

# Load a stage for capture's hold repair with func's bounds, and take the crossing paths' figures
# Both modes are loaded at both corners, so the repair keeps func's setup
# bounds. With CAPTURE_FUNC_BOUNDS at 0 the repair may break setup checks
# (the cap removed), and the check after it shows what that does.
# CAPTURE_DEMO_MIN_DELAY puts a hold target of that many ns on the crossing of
# finding RL-1, to show the stage failing on a func bound.
proc prepare_capture_repair {stage margin routed} {
  load_stage_modes $stage [list $::functional_mode scan_capture] $routed
  if {[info exists ::env(CAPTURE_DEMO_MIN_DELAY)]} {
    set_mode scan_capture
    # the crossing of finding RL-1 held to a long hold target, only to show the stage failing
    # Find the pins by pattern, since synthesis names the flops by kind, which differs between levels
    set demo_from [get_pins $::env(CAPTURE_DEMO_FROM)]
    set demo_to [get_pins $::env(CAPTURE_DEMO_TO)]
    if {[llength $demo_from] != 1 || [llength $demo_to] != 1} {
      error "demonstration: no single pin for $::env(CAPTURE_DEMO_FROM) or $::env(CAPTURE_DEMO_TO)"
    }
    set_min_delay $::env(CAPTURE_DEMO_MIN_DELAY) -from $demo_from -to $demo_to
    puts "demonstration: hold target of $::env(CAPTURE_DEMO_MIN_DELAY) ns on the crossing of finding RL-1"
  }
  set registers [domain_registers]
  set paths [crossing_paths $registers [expr {max($margin, $::capture_report_slack)}]]
  set before [path_figures $paths]
  foreach mode [list $::functional_mode scan_capture] {
    foreach name {slow fast} {
      puts [format "before: %s %s setup %.3f hold %.3f" $mode $name [mode_slack $mode $name max] [mode_slack $mode $name min]]
    }
  }
  return [list $registers $paths $before]
}

# Repair hold in both modes, without sizing down
proc run_capture_repair {margin} {
  global max_utilization
  set count [llength [[ord::get_db_block] getInsts]]
  set options [list -hold -hold_margin $margin -max_utilization $max_utilization -skip_size_down \
    {*}$::capture_repair_options]
  if {[info exists ::env(CAPTURE_FUNC_BOUNDS)] && !$::env(CAPTURE_FUNC_BOUNDS)} {
    lappend options -allow_setup_violations
    puts "func's bounds taken out of the repair"
  }
  set_mode scan_capture
  repair_timing {*}$options
  set added [expr {[llength [[ord::get_db_block] getInsts]] - $count}]
  puts "hold cells added for capture: $added"
  return $added
}

# Report the crossing paths after a repair, the slack of both modes, and fail where func misses a bound
proc check_capture_repair {report paths before} {
  set after [path_figures $paths]
  set missed [report_crossings $report $before $after]
  foreach mode [list $::functional_mode scan_capture] {
    foreach name {slow fast} {
      set setup [mode_slack $mode $name max]
      puts [format "after: %s %s setup %.3f hold %.3f" $mode $name $setup [mode_slack $mode $name min]]
      if {$mode eq $::functional_mode && $setup < 0} {
        lappend missed [format "%s setup slack %.3f ns at %s" $mode $setup $name]
      }
    }
  }
  if {[llength $missed]} {
    puts "func bounds missed after the capture repair:"
    foreach line $missed {
      puts "  $line"
    }
    error "the capture repair missed [llength $missed] func bounds (report $report)"
  }
}
