# Open a saved stage of the top

# Read the settings of the level, the base's unless the environment names another file
source [expr {[info exists ::env(TOP_SETTINGS)] ? $::env(TOP_SETTINGS) : [file join [file dirname [info script]] settings.tcl]}]

# Read the views of one corner
proc read_views {corner} {
  global lib_by_corner sram_lib pll_lib_pattern partition_lib_pattern
  read_liberty [dict get $lib_by_corner $corner]
  read_liberty $sram_lib
  read_liberty [format $pll_lib_pattern $corner]
  read_liberty [format $partition_lib_pattern $corner]
}

# Span of a port-0 station east of its SRAM's west edge, from the abstract's last dout0 pin
proc station_span {} {
  global sram_master station_pin_clearance station_span_step
  set master [[ord::get_db] findMaster $sram_master]
  if {$master eq "NULL"} { error "no SRAM master $sram_master" }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set last ""
  foreach mterm [$master getMTerms] {
    if {![string match {dout0\[*\]} [$mterm getName]]} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {$last eq "" || [$box xMax] > $last} { set last [$box xMax] }
      }
    }
  }
  if {$last eq ""} { error "no dout0 pin on $sram_master" }
  set end [expr {ceil(($last / double($dbu) + $station_pin_clearance) / $station_span_step - 1e-9) * $station_span_step}]
  puts [format "port-0 station span 0 to %.2f um, last dout0 pin of %s at %.2f um" $end $sram_master [expr {$last / double($dbu)}]]
  list 0.0 $end
}

# Read the technology, cells and macros
proc read_abstracts {} {
  global tech_lef cell_lef sram_lef pll_lef partition_lef
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $sram_lef
  read_lef $pll_lef
  read_lef $partition_lef
}

# Read the database of a stage and its constraints
proc load_stage {stage} {
  global corner build_dir sdc_file wire_rc_file
  read_views $corner
  read_db $build_dir/$stage.odb
  read_sdc $sdc_file
  source $wire_rc_file
  puts "loaded $stage"
}

# Read both corners, the database of a stage and the constraints of the built tree
proc load_stage_corners {stage} {
  global lib_by_corner sram_lib pll_lib_pattern partition_lib_pattern build_dir sdc_file wire_rc_file
  global dont_use_cells min_layer max_layer min_clock_layer tie_cell
  define_corners slow fast
  foreach {name corner} {slow ss_100C_1v60 fast ff_n40C_1v95} {
    read_liberty -corner $name [dict get $lib_by_corner $corner]
    read_liberty -corner $name $sram_lib
    read_liberty -corner $name [format $pll_lib_pattern $corner]
    read_liberty -corner $name [format $partition_lib_pattern $corner]
  }
  read_db $build_dir/$stage.odb
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  source $wire_rc_file
  set_dont_use $dont_use_cells
  set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
  set_placement_padding -masters $tie_cell -left 1 -right 1
  puts "loaded $stage at corners slow and fast"
}

# Source the router's own options for a step, which the tools folder keeps
proc step_hook {step} {
  if {[info exists ::env(PNR_HOOKS)] && [file readable $::env(PNR_HOOKS)/$step.tcl]} {
    uplevel #0 [list source $::env(PNR_HOOKS)/$step.tcl]
    puts "options of $step read from $::env(PNR_HOOKS)/$step.tcl"
  }
}

# Pad each cell that the NPC check named with a site on its west side
proc keep_npc_cells {{list_name npc_cells}} {
  set npc_file $::build_dir/reports/$list_name.txt
  set file [open $npc_file]
  set names [split [string trim [read $file]] "\n"]
  close $file
  if {[llength $names]} {
    set cells [get_cells $names]
    if {[llength $cells] != [llength $names]} {
      error "[llength $names] cells in $npc_file, [llength $cells] found"
    }
    set_placement_padding -instances $cells -left 1
  }
  puts "cells kept apart for NPC spacing: [llength $names]"
  return $names
}

# Repair slew, capacitance and fanout, static inputs included
# Case analysis holds test_mode constant, and a constant net gets no slew,
# so repair left its nets to the partitions at up to 1.27 ns (run
# top_routed), where sign-off still holds them to the slew limit.
proc repair_design_all {} {
  global max_utilization slew_margin cap_margin static_case_ports
  foreach {port value} $static_case_ports {
    unset_case_analysis [get_ports $port]
  }
  repair_design -max_utilization $max_utilization -slew_margin $slew_margin -cap_margin $cap_margin
  foreach {port value} $static_case_ports {
    set_case_analysis $value [get_ports $port]
  }
}

# Report the clock arrival at each group of sinks at the slow corner, without derate
# Groups: the partitions' clock pins, their flops as their views see them, the
# SRAMs' clock pins, the top's own flops by clock, and the forwarded clocks.
proc report_sink_arrivals {report} {
  global partition_instances sram_master
  unset_timing_derate
  set groups [dict create]
  foreach name $partition_instances {
    dict lappend groups "partition pin $name/clk" [get_pins $name/clk]
  }
  foreach pin [get_pins -hierarchical */clk*] {
    set cell [get_cells -of_objects $pin]
    if {[get_property [get_lib_cells -of_objects $cell] name] eq $sram_master} {
      dict lappend groups "SRAM clock pins" $pin
    }
  }
  foreach clock {clk_core clk_reg} {
    foreach pin [get_pins -hierarchical */CLK] {
      if {[get_property $pin is_register_clock] && [lsearch -exact [get_name [get_property $pin clocks]] $clock] >= 0} {
        dict lappend groups "top flops on $clock" $pin
      }
    }
  }
  foreach port {clk_out_west clk_out_east} {
    dict lappend groups "port $port" [get_ports $port]
  }
  set file [open $report w]
  dict for {group pins} $groups {
    set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
    set slews [lmap pin $pins {get_property $pin slew_max_rise}]
    set line [format "%-32s %5d sinks  arrival %.3f to %.3f ns  slew up to %.3f ns" $group [llength $pins] \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [tcl::mathfunc::max {*}$slews]]
    puts $file $line
    puts $line
  }
  close $file
  read_sdc $::sdc_file
  set_propagated_clock [all_clocks]
}

# Route a repaired top, with antenna rounds
proc route_top {} {
  global route_adjustments report_dir min_layer max_layer antenna_rounds diode_cell antenna_margin
  foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -allow_congestion
  detailed_route -output_drc $report_dir/eco_drc.rpt -bottom_routing_layer $min_layer -top_routing_layer $max_layer -verbose 1
  for {set round 1} {$round <= $antenna_rounds} {incr round} {
    set antennas [check_antennas]
    puts "antenna violations before round $round: $antennas"
    if {!$antennas} break
    repair_antennas $diode_cell -ratio_margin $antenna_margin -diode_only
    detailed_placement
    detailed_route -output_drc $report_dir/eco_drc.rpt -bottom_routing_layer $min_layer -top_routing_layer $max_layer -verbose 1
  }
}

# Save a stage as database and DEF
proc save_stage {stage} {
  global build_dir
  write_db $build_dir/$stage.odb.tmp
  write_def $build_dir/$stage.def
  file rename -force $build_dir/$stage.odb.tmp $build_dir/$stage.odb
  puts "saved $stage"
}
