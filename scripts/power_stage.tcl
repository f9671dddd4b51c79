# Power of a top stage on the workload

# Read the stage at the typical corner
# The stage's database and the output file come from the environment.
source [expr {[info exists ::env(TOP_SETTINGS)] ? $::env(TOP_SETTINGS) : "flow/top/settings.tcl"}]
set odb_file $::env(POWER_ODB)
set saif_file $::env(POWER_SAIF)
set out_file $::env(POWER_OUT)
set power_corner tt_025C_1v80
foreach file [list $odb_file $saif_file $sdc_file] {
  if {![file readable $file]} { error "power: missing input $file" }
}
read_liberty [dict get $lib_by_corner $power_corner]
read_liberty $sram_lib
read_liberty [format $pll_lib_pattern $power_corner]
read_liberty [format $partition_lib_pattern $power_corner]
read_db $odb_file

# Take the functional mode's clocks through the built tree
set ::MODE func
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $wire_rc_file

# Estimate the wires on global routes
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
global_route -allow_congestion
estimate_parasitics -global_routing

# Annotate the workload's activity
# Cells that the flow renamed or added since the workload's netlist take the
# propagated rate, so the figures are estimates to the extent of the
# unannotated pins counted below.
read_saif -scope blff_tb/dut $saif_file
set annotated 0
set pins 0
foreach pin [get_pins -hierarchical *] {
  incr pins
  if {[lindex [get_property $pin activity] 2] eq "saif"} { incr annotated }
}
puts "pins annotated from the workload: $annotated of $pins"

# Report the groups and the clock network's cells
set file [open $out_file w]
puts $file "stage $odb_file"
puts $file "pins annotated $annotated of $pins"
close $file
report_power -digits 4 >> $out_file
set block [ord::get_db_block]
set counts [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {__(clkbuf|clkinv|clkdlybuf4s\d+|buf|inv|sdlclkp|dlygate4sd\d|dlymetal6s\d+s)_(\d+)$} $master -> kind size]} {
    dict incr counts "${kind}_$size"
  }
}
set file [open $out_file a]
dict for {kind count} $counts { puts $file [format "cells %-16s %5d" $kind $count] }
close $file
puts "power of $odb_file written into $out_file"

# Report the slew at the registers' clock pins, which sign-off bounds at this corner
# The partitions' clock pins are left out: their own trees follow.
set pins [lmap pin [all_registers -edge_triggered -clock_pins] {
  expr {[get_property [get_cells -of_objects $pin] ref_name] eq $partition_master ? [continue] : $pin}
}]
set slews [lmap pin $pins {get_property $pin slew_max_rise}]
set over [llength [lmap slew $slews {expr {$slew > 0.150 ? $slew : [continue]}}]]
set file [open $out_file a]
puts $file [format "clock pin slew at %s: up to %.3f ns, %d of %d pins over 0.150 ns" $power_corner \
  [tcl::mathfunc::max {*}$slews] $over [llength $slews]]
close $file

# List the power of every cell for the breakdown by name
report_power -instances [get_cells *] -digits 9 > $out_file.instances
