# Top level placement

source [file join [file dirname [info script]] load.tcl]
load_stage 2_pdn

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set_dont_use $dont_use_cells

# Place the core clock mux at the PLL's output, just outside the halo
# The trunk of clk_core starts there, so the mux is fixed before the placer runs.
set pll [$block findInst $pll_instance]
set pll_output [$pll findITerm clk_out]
set mux ""
foreach load [[$pll_output getNet] getITerms] {
  if {[$load isInputSignal] && [[$load getInst] getName] ne $pll_instance} {
    set mux [$load getInst]
  }
}
if {$mux eq ""} {
  error "no cell found on the PLL output"
}
set pll_box [$pll getBBox]
set pin_box [$pll_output getBBox]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set core [$block getCoreArea]
set mux_x [expr {[$core xMin] + int(ceil(double([$pll_box xMax] + round(($pll_halo + 2.0) * $dbu) - [$core xMin]) / $site_width)) * $site_width}]
set mux_y [expr {[$core yMin] + int(floor(double([$pin_box yMin] - [$core yMin]) / $row_height)) * $row_height}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] == $mux_y && [$box xMin] <= $mux_x && [$box xMax] > $mux_x} {
    $mux setOrient [$row getOrient]
  }
}
$mux setLocation $mux_x $mux_y
$mux setPlacementStatus FIRM
puts [format "clock mux %s at %.2f %.2f" [$mux getName] [expr {$mux_x / double($dbu)}] [expr {$mux_y / double($dbu)}]]

# Keep the top's own registers in their regions
# Synthesis names only registers after their units, so the groups hold
# registers and the logic between them follows by wire length.
set partition_xs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    lappend partition_xs [[$inst getBBox] xMin] [[$inst getBBox] xMax]
  }
}
set side_x [dict create \
  west [list [$core xMin] [tcl::mathfunc::min {*}$partition_xs]] \
  east [list [tcl::mathfunc::max {*}$partition_xs] [$core xMax]]]
set die_height [[$block getDieArea] yMax]
foreach {name side bottom top patterns} $region_groups {
  lassign [dict get $side_x $side] x1 x2
  set y1 [expr {max([$core yMin], round($bottom * $die_height))}]
  set y2 [expr {min([$core yMax], round($top * $die_height))}]
  set region [odb::dbRegion_create $block ${name}_region]
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region ${name}_group]
  set members 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  puts [format "%s region on the %s, %.0f to %.0f um high: %d registers" $name $side [expr {$y1 / double($dbu)}] [expr {$y2 / double($dbu)}] $members]
}

# Spread the cells, timing-driven
global_placement -timing_driven -density $place_density -random_seed $place_seed

# Buffer the ports and repair slew, capacitance and long wires
estimate_parasitics -placement
buffer_ports
repair_design -max_utilization $max_utilization
repair_tie_fanout -separation 2 $tie_cell/$tie_high_pin
repair_tie_fanout -separation 2 $tie_cell/$tie_low_pin

# Legalize
# Tie cells get a site of room on each side, where some neighbours break a
# diffusion spacing rule.
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement

# Repair setup at the slow corner and legalize again
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
detailed_placement
optimize_mirroring
check_placement -verbose

# Report setup at the slow corner
estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 3_place
