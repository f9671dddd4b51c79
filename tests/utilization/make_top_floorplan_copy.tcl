# Top floorplan at a chosen utilization

# Read the level's settings and its floorplan
foreach {name value} {TOP_BUILD build/top TOP_SDC constraints/blff_top.sdc TOP_PARTITION_VIEWS build/harmonic/views} {
  if {![info exists ::env($name)]} { set ::env($name) $value }
}
source [expr {[info exists ::env(TOP_SETTINGS)] ? $::env(TOP_SETTINGS) : "flow/top/settings.tcl"}]
foreach name {UTILIZATION COPY_DEF} {
  if {![info exists ::env($name)]} {
    puts "error: $name is not set"
    exit 1
  }
}
set target $::env(UTILIZATION)
set floorplan_def [expr {[info exists ::env(FLOORPLAN_DEF)] ? $::env(FLOORPLAN_DEF) : "$build_dir/1_floorplan.def"}]
foreach lef [list $tech_lef $cell_lef $sram_lef $pll_lef $partition_lef] {
  read_lef $lef
}
read_def $floorplan_def
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc master_area {master} {
  global dbu
  expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}
}

# Sum the own area over the core less the partitions, as the utilization check does
set core [$block getCoreArea]
set free_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $partition_master} {
    set free_area [expr {$free_area - [master_area $master]}]
  } elseif {[$master getType] ne "CORE_SPACER"} {
    set area [expr {$area + [master_area $master]}]
  }
}
set target_area [expr {$target / 100.0 * $free_area}]
puts [format "floorplan %.4f%%, %.1f of %.1f um2" [expr {100.0 * $area / $free_area}] $area $free_area]

# Remove cells of the function until the area is at or below the target
set removed 0
foreach inst [$block getInsts] {
  if {$area <= $target_area} break
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] eq $tap_cell} continue
  set area [expr {$area - [master_area $master]}]
  odb::dbInst_destroy $inst
  incr removed
}

# Add unplaced taps up to the target, so the copy lies within one tap below it
set tap_master [[ord::get_db] findMaster $tap_cell]
set tap_area [master_area $tap_master]
set added 0
while {$area + $tap_area <= $target_area} {
  odb::dbInst_create $block $tap_master utilization_tap_$added
  set area [expr {$area + $tap_area}]
  incr added
}

set utilization [expr {100.0 * $area / $free_area}]
puts [format "copy %.5f%% (asked %s%%): %d cells removed, %d taps added" $utilization $target $removed $added]
if {$utilization > $target || $target - $utilization > 100.0 * $tap_area / $free_area} {
  puts "error: the copy misses the asked utilization"
  exit 1
}
write_def $::env(COPY_DEF)
puts "wrote $::env(COPY_DEF)"
