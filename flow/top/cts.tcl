# Top level clock tree and repair

source [file join [file dirname [info script]] load.tcl]
read_abstracts
load_stage_corners 3_place

set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Release the placement regions
# They steered the top's registers in global placement. Cells that the tree,
# repair and antenna repair add would join their groups and break them.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Find the core clock at its mux
set core_clock ""
foreach inst [$block getInsts] {
  if {[string match $core_clock_mux [$inst getName]]} {
    set core_clock [[$inst findITerm X] getNet]
  }
}
if {$core_clock eq ""} {
  error "no clock mux like $core_clock_mux"
}
set tap_master [$db findMaster $clock_tap_cell]

# Put a buffer of its own at each clock input
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set buffer [odb::dbInst_create $block $tap_master "clock_input_buffer_$port"]
  set inner [odb::dbNet_create $block "${port}_buffered"]
  $inner setSigType CLOCK
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $inner
  set box [$bterm getBBox]
  $buffer setLocation [expr {max([$core xMin], min([$core xMax] - [$tap_master getWidth], [$box xMin]))}] \
    [expr {max([$core yMin], min([$core yMax] - $row_height, [$box yMin]))}]
  $buffer setPlacementStatus PLACED
}

# Take the forwarded clock ports off the tree
# They are tapped again below, next to the port registers of their edge.
foreach {port pattern} $forwarded_clocks {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  if {$net ne $core_clock && [llength [$net getITerms]] == 1} {
    set inst [[lindex [$net getITerms] 0] getInst]
    if {[string match *buf* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  $bterm disconnect
  set own [$block findNet $port]
  if {$own eq "NULL" || $own eq $core_clock} {
    set own [odb::dbNet_create $block "${port}_forwarded"]
  }
  $bterm connect $own
}

# Build the trees from the clock muxes, skew bounded
# The partitions' views carry their own tree as a clock tree path, so the
# builder balances the top's flops and SRAMs against the partitions' flops.
set cts_options {}
step_hook cts
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_cell -buf_list $clock_buffer_cells {*}$cts_options
detailed_placement
step_hook cts_tree

# Take out the builder's buffer between the PLL and the core clock mux
# It stood at the halo's edge, 0.36 ns into the tree, where its met1 broke the
# spacing to the halo's routing blockage. The PLL output drives the mux alone.
set pll_net [[[$block findInst $pll_instance] findITerm clk_out] getNet]
foreach iterm [$pll_net getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal] || ![string match *clkbuf* [[$inst getMaster] getName]]} continue
  set out_net [[$inst findITerm X] getNet]
  foreach load [$out_net getITerms] {
    if {[$load isInputSignal]} {
      $load disconnect
      $load connect $pll_net
    }
  }
  puts "removed [$inst getName] between the PLL and the core clock mux"
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
}

# Delay the register clock's tree to the core's
# In scan shift both trees run from test_clk, and the clk_reg flops came
# 4.3 ns before the mean arrival of the core's, which broke the port skew of
# the register port and the hold of chain 19's scan output. Delay cells go
# between the register clock mux and its tree, one at a time, until the
# means of the two domains are within half a cell. clk_reg is 40 ns long and
# asynchronous to clk_core in func, where the extra latency costs nothing.
read_sdc $sdc_file
set_propagated_clock [all_clocks]
proc mean_arrival {clock} {
  set sum 0.0
  set count 0
  foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin is_register_clock] && [lsearch -exact [get_name [get_property $pin clocks]] $clock] >= 0} {
      set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  expr {$sum / $count}
}

# Find the register clock muxes
# The tree builder may copy the mux, so every copy gets its own line.
set reg_muxes {}
foreach inst [$block getInsts] {
  if {[string match $reg_clock_mux [$inst getName]] || [string match "clone_*[string trim $reg_clock_mux *]*" [$inst getName]]} {
    lappend reg_muxes $inst
  }
}
if {![llength $reg_muxes]} {
  error "no clock mux like $reg_clock_mux"
}
set line_ends [lmap mux $reg_muxes {[$mux findITerm X] getNet}]
set delay_master [$db findMaster $clock_delay_cell]
for {set added 0} {1} {incr added} {
  estimate_parasitics -placement
  unset_timing_derate
  set gap [expr {[mean_arrival clk_core] - [mean_arrival clk_reg]}]
  puts [format "register clock delay lines of %d cells: clk_reg flops %.3f ns before clk_core flops" $added $gap]
  if {$gap < $clock_delay_step / 2} break
  if {$added == $clock_delay_limit} {
    error [format "clk_reg still %.3f ns early after %d delay cells" $gap $added]
  }
  set ends {}
  foreach mux $reg_muxes end $line_ends {
    set delay [odb::dbInst_create $block $delay_master "reg_clock_delay_[$mux getId]_$added"]
    set delayed [odb::dbNet_create $block "reg_clock_delayed_[$mux getId]_$added"]
    $delayed setSigType CLOCK
    foreach iterm [$end getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $delayed
      }
    }
    [$delay findITerm A] connect $end
    [$delay findITerm X] connect $delayed
    lappend ends $delayed
    lassign [$mux getLocation] x y
    $delay setLocation $x [expr {$y - (1 + $added % 8) * $row_height}]
    $delay setPlacementStatus PLACED
  }
  set line_ends $ends
  global_connect
  detailed_placement
}
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Tap the forwarded clocks next to the port registers of their edge
# Each port gets a buffer of its own on the leaf net of one of those
# registers, so its edge leaves with theirs.
foreach {port pattern} $forwarded_clocks {
  set leaf ""
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
      set leaf [[$inst findITerm CLK] getNet]
      set register $inst
      break
    }
  }
  if {$leaf eq ""} { error "no port register like $pattern for $port" }
  set buffer [odb::dbInst_create $block $tap_master "forwarded_clock_$port"]
  [$buffer findITerm A] connect $leaf
  [$buffer findITerm X] connect [[$block findBTerm $port] getNet]
  $buffer setLocation {*}[$register getLocation]
  $buffer setPlacementStatus PLACED
  puts "$port tapped from [$leaf getName] beside [$register getName]"
}
global_connect
detailed_placement

# Take the port budgets from the built tree
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_sink_arrivals $report_dir/clock_sinks_cts_tree.txt

# Repair setup and hold at both corners
repair_design -max_utilization $max_utilization -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin_after_tree -max_utilization $max_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
detailed_placement
optimize_mirroring
check_placement -verbose

# Report the tree and the slack
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
save_stage 4_cts
report_sink_arrivals $report_dir/clock_sinks_cts.txt
