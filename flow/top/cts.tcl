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
repair_design -max_utilization $max_utilization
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
