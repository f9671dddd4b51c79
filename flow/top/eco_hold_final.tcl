# Top level hold repair after the slew repair, at the fast corner

source [file join [file dirname [info script]] load.tcl]
read_abstracts

# Load the slew-repaired top at the fast corner alone
# The ECO route's slew repair rebuffers long nets at both corners. On one
# layout it put a new port buffer straight in front of the register of
# reg_wdata[3], past the hold ECO's delay cells, and left that path 0.059 ns
# short of hold at ff_n40C_1v95.
read_views $eco_corner
read_db $build_dir/6_eco.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $wire_rc_file
set_dont_use $dont_use_cells
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
set_placement_padding -masters $tie_cell -left 1 -right 1
puts "loaded 6_eco at $eco_corner"

set report_dir $build_dir/reports
file mkdir $report_dir

# Time the routed wires at the corner
extract_parasitics -ext_model_file [dict get $rcx_rules_by_corner $eco_corner]
write_spef $report_dir/eco_final_before.spef
read_spef $report_dir/eco_final_before.spef
report_worst_slack -min

# Repair what hold misses are left, without sizing down
# The routed cells are locked and the router reroutes only the nets of the
# new cells: a whole new route moved the wire of a hold cell's long input
# net and took its slew to 0.54 ns at ss_100C_1v60, which this stage, at
# the fast corner alone, can't see. The cells that the NPC check names on
# the ECO route's layout stay free, so that legalization can move them a
# site from their west neighbour, since the slew repair's new cells came
# 0.27 um too close to one (run release_1_2, npc.2).
set block [ord::get_db_block]
keep_npc_cells
set npc_names [keep_npc_cells npc_cells_eco]
set before [dict create]
set locked {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
  if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $npc_names} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $max_utilization -skip_size_down
detailed_placement
check_placement -verbose
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Take the wires off the nets of the new and moved cells and route them
set touched [dict create]
set added 0
set moved 0
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    if {[dict get $before [$inst getName]] eq [$inst getLocation]} continue
    incr moved
  } else {
    incr added
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
puts "hold cells added: $added, cells moved: $moved, nets rerouted: [dict size $touched]"
detailed_route -output_drc $report_dir/eco_final_drc.rpt -bottom_routing_layer $min_layer -top_routing_layer $max_layer -verbose 1
set antennas [check_antennas]
puts "antenna violations after the last hold repair: $antennas"
if {$antennas} {
  error "the last hold repair left $antennas antenna violations"
}

# Report hold on the new wires
extract_parasitics -ext_model_file [dict get $rcx_rules_by_corner $eco_corner]
write_spef $report_dir/eco_final_after.spef
read_spef $report_dir/eco_final_after.spef
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
save_stage 6_eco_final
