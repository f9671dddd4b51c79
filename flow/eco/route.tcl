# ECO route of the patched top

source [file join [file dirname [info script]] load.tcl]
read_abstracts
load_stage_corners 1_patch

set block [ord::get_db_block]
set report_dir $build_dir/reports
set start [start_instances]

# Keep the cells that the NPC check names one site from their west neighbour
keep_npc_cells
if {[llength [read_names $report_dir/npc_cells.txt]]} {
  place_new_cells $start
}

# Route the nets whose pins changed
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
set count 0
foreach name [touched_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr count
  }
}
global_route -end_incremental
puts "wires taken off nets whose pins changed: $count"
route_eco $start

save_stage 2_route
