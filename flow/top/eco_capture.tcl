# Top level hold repair of the capture cycle on the routed top

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] capture.tcl]
read_abstracts
set report_dir $build_dir/reports
file mkdir $report_dir

# Load the routed top in func and scan_capture at both corners, on extracted wires
lassign [prepare_capture_repair 6_eco_final $capture_eco_margin 1] registers paths before

# Repair what capture hold misses are left, the routed cells locked
# Only the nets of new and moved cells are routed again, as in the last hold
# repair of func (flow/top/eco_hold_final.tcl).
set block [ord::get_db_block]
set before_places [dict create]
set locked {}
foreach inst [$block getInsts] {
  dict set before_places [$inst getName] [$inst getLocation]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
set capture_repair_options {}
step_hook eco_capture

# Outputs with a hold target of their own in capture, where the settings give one
if {[info exists capture_output_hold]} {
  set_mode scan_capture
  set ports [get_ports $capture_output_hold_ports]
  if {![llength $ports]} {
    error "no ports match $capture_output_hold_ports"
  }
  # A hold target of t ns is a minimum output delay of -t.
  set_output_delay {*}[at_mean_arrival clk_scan] -min [expr {-$capture_output_hold}] $ports
  puts [format "capture hold target of %.2f ns on %d outputs" $capture_output_hold [llength $ports]]
}
set added [run_capture_repair $capture_eco_margin]
detailed_placement
check_placement -verbose
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Take the wires off the nets of the new and moved cells and route them
set touched [dict create]
set moved 0
foreach inst [$block getInsts] {
  if {[dict exists $before_places [$inst getName]]} {
    if {[dict get $before_places [$inst getName]] eq [$inst getLocation]} continue
    incr moved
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
puts "capture hold cells added: $added, cells moved: $moved, nets rerouted: [dict size $touched]"
if {[dict size $touched]} {
  detailed_route -output_drc $report_dir/eco_capture_drc.rpt -bottom_routing_layer $min_layer -top_routing_layer $max_layer -verbose 1
  set antennas [check_antennas]
  puts "antenna violations after the capture repair: $antennas"
  if {$antennas} {
    error "the capture repair left $antennas antenna violations"
  }
}

# Time the new wires, report the crossings and stop where a func bound is missed
foreach {name corner} {slow ss_100C_1v60 fast ff_n40C_1v95} {
  extract_parasitics -ext_model_file [dict get $rcx_rules_by_corner $corner]
  write_spef $report_dir/6_eco_capture_$name.spef
  # the scenes time the files read under these names, now the new ones
  read_spef -name ${name}_rc $report_dir/6_eco_capture_$name.spef
}
check_capture_repair $report_dir/capture_crossings_routed.txt $paths $before
report_check_types -max_slew -max_capacitance -violators
save_stage 6_eco_capture
