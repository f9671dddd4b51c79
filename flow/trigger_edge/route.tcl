# Route the changed nets incrementally on the routed top

source [file join [file dirname [info script]] load.tcl]
read_abstracts
load_stage_corners 1_connect
set block [ord::get_db_block]
check_cells $report_dir/start_cells.txt
set cell_count [llength [$block getInsts]]
set diode_count [diode_cells]

# Open an incremental global route with the released layer adjustments
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental -allow_congestion

# Move the mapped pins again, so that the global router sees their nets change
foreach operation [read_mapping $mapping_file] {
  if {[lindex $operation 1] ne "connect"} continue
  lassign $operation number - instance pin name
  set iterm [mapping_pin $number $instance $pin]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getName] ne $name} {
    error "mapping line $number: $instance/$pin is not on $name in 1_connect"
  }
  $iterm disconnect
  $iterm connect $net
}

# Take the wires off every touched net and route them again
set touched [touched_nets]
set destroyed 0
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "wires taken off touched nets: $destroyed of [llength $touched]"
global_route -end_incremental

# Every touched net with two pins or more needs guides
set unguided {}
foreach net $touched {
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  set guides [llength [$net getGuides]]
  puts [format "global route %-34s %3d pins %4d guides" [$net getName] $pins $guides]
  if {$pins > 1 && !$guides} {
    lappend unguided [$net getName]
  }
}
if {[llength $unguided]} {
  error "touched nets without global route: $unguided"
}

# Route in detail, letting the router move neighbouring wires out of the way
# Antennas are cured by layer hopping alone, in the route and below, because
# no spare group holds a diode and a diode or a moved cell would break the
# metal-only change. No antenna repair runs on the global routes: on this
# top it flagged 675 untouched nets whose routed wires pass, and its jumpers
# sent 590 neighbours to the detailed router, against 69 without it.
set detailed_route_options [list -output_drc $report_dir/route_drc.rpt -bottom_routing_layer $min_layer \
  -top_routing_layer $max_layer -verbose 1]
step_hook trigger_edge_route
detailed_route {*}$detailed_route_options

# Repair what antennas are left with jumpers, and route again
for {set round 1} {$round <= $antenna_rounds} {incr round} {
  set antennas [check_antennas]
  puts "antenna violations before round $round: $antennas"
  if {!$antennas} break
  repair_antennas -jumper_only -ratio_margin $antenna_margin
  detailed_route {*}$detailed_route_options
  if {[llength [$block getInsts]] != $cell_count} {
    error "antenna repair in round $round changed the cell count"
  }
}

# Check antennas, the router's rules, the wiring and the cells on the result
check_route
set diodes_added [expr {[diode_cells] - $diode_count}]
puts "diode cells added: $diodes_added"
if {$diodes_added} {
  error "the route added $diodes_added diode cells"
}

restore_dont_touch
save_stage 2_route
