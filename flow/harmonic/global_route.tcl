# Harmonic partition global route, repair and antennas

source [file join [file dirname [info script]] load.tcl]
load_stage_corners 7_cts

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set report_dir $build_dir/reports
file mkdir $report_dir

# Put a diode at each input, the clock pin included
# The abstract carries no gate area, so the top's check can't see the gates behind these pins;
# a diode inside protects the top's long wires into them. The top's clock tree reaches the clock
# pin over about 800 um of the center channel, which broke the side-area ratio without one.
set diode_master [$db findMaster $diode_cell]
set core [$block getCoreArea]
set diodes 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {[$box yMin] <= [$core yMin] ? [$core yMin] : [$core yMax] - [$diode_master getHeight]}]
  set diode [odb::dbInst_create $block $diode_master "input_diode_[regsub -all {[\[\]]} [$bterm getName] _]"]
  [$diode findITerm DIODE] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  incr diodes
}
global_connect
puts "input diodes: $diodes"
detailed_placement

# Route globally with capacity kept back for pin access
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $report_dir/congestion.rpt

# Repair on the routed estimate at both corners
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -max_utilization $max_utilization
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
detailed_placement
global_route -end_incremental

# Repair antennas with a margin below the ratios
repair_antennas $diode_cell -ratio_margin $antenna_margin
detailed_placement
check_placement -verbose
check_antennas -report_file $report_dir/antenna_grt.rpt

# Report the slack on the routed estimate
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
save_stage 8_grt
