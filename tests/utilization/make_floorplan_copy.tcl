# Partition floorplan at a chosen utilization

# Read the flow's settings and the floorplan
set flow_dir [file join [file dirname [info script]] .. .. flow harmonic]
if {![info exists ::env(HARMONIC_BUILD)]} { set ::env(HARMONIC_BUILD) build/harmonic }
if {![info exists ::env(HARMONIC_SDC)]} { set ::env(HARMONIC_SDC) constraints/blff_harmonic.sdc }
source [file join $flow_dir settings.tcl]
foreach name {UTILIZATION COPY_DEF} {
  if {![info exists ::env($name)]} {
    puts "error: $name is not set"
    exit 1
  }
}
set target $::env(UTILIZATION)
set floorplan_def [expr {[info exists ::env(FLOORPLAN_DEF)] ? $::env(FLOORPLAN_DEF) : "$build_dir/1_floorplan.def"}]
read_lef $tech_lef
read_lef $cell_lef
read_def $floorplan_def
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set target_area [expr {$target / 100.0 * $core_area}]

proc master_area {master} {
  global dbu
  expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}
}

# Sum the cells and taps as the layout check does
set area 0.0
foreach inst [$block getInsts] {
  set area [expr {$area + [master_area [$inst getMaster]]}]
}
puts [format "floorplan %.3f%%, %.1f of %.1f um2" [expr {100.0 * $area / $core_area}] $area $core_area]

# Remove cells of the function until the area is at or below the target
set removed 0
foreach inst [$block getInsts] {
  if {$area <= $target_area} break
  set master [$inst getMaster]
  if {[$master getName] eq $tap_cell} continue
  set area [expr {$area - [master_area $master]}]
  odb::dbInst_destroy $inst
  incr removed
}

# Add unplaced taps up to the target, each 1.25 um2, so the copy lies within one tap below it
set tap_master [[ord::get_db] findMaster $tap_cell]
set tap_area [master_area $tap_master]
set added 0
while {$area + $tap_area <= $target_area} {
  odb::dbInst_create $block $tap_master utilization_tap_$added
  set area [expr {$area + $tap_area}]
  incr added
}

set utilization [expr {100.0 * $area / $core_area}]
puts [format "copy %.4f%% (asked %s%%): %d cells removed, %d taps added" $utilization $target $removed $added]
if {$utilization > $target || $target - $utilization > 100.0 * $tap_area / $core_area} {
  puts "error: the copy misses the asked utilization"
  exit 1
}
write_def $::env(COPY_DEF)
puts "wrote $::env(COPY_DEF)"
