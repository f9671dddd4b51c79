# Top utilization at the floorplan

# Read the flow's settings
foreach {name value} {TOP_BUILD build/top TOP_SDC constraints/blff_top.sdc TOP_PARTITION_VIEWS build/harmonic/views} {
  if {![info exists ::env($name)]} { set ::env($name) $value }
}
source [expr {[info exists ::env(TOP_SETTINGS)] ? $::env(TOP_SETTINGS) : "flow/top/settings.tcl"}]
set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$build_dir/1_floorplan.def"}]

# Band of each level, compared unrounded
# The derivative's die is at most 3,530,000 um2, which its rows reach at
# 45.0%, so its band lies between that and the 46% target.
set bands {blff_top {44.0 48.0} blff_top_256 {45.0 46.0}}
if {![dict exists $bands $level]} {
  puts "error: no utilization band for $level"
  puts "top utilization: FAIL (could not run)"
  exit 1
}
lassign [dict get $bands $level] low high

proc give_up {text} {
  puts "error: $text"
  puts "top utilization: FAIL (could not run)"
  exit 1
}

# Read the floorplan
foreach file [list $tech_lef $cell_lef $sram_lef $pll_lef $partition_lef $def_file] {
  if {![file readable $file]} { give_up "cannot read $file" }
}
foreach lef [list $tech_lef $cell_lef $sram_lef $pll_lef $partition_lef] {
  read_lef $lef
}
puts "reading $def_file"
if {[catch {read_def $def_file} message]} { give_up $message }
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Sum the areas by kind
# Fill and decap cells (class CORE SPACER) are left out, taps are counted.
set area [dict create cells 0.0 taps 0.0 srams 0.0 pll 0.0 partitions 0.0 spacers 0.0]
set count [dict create cells 0 taps 0 srams 0 pll 0 partitions 0 spacers 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set type [$master getType]
  if {$name eq $partition_master} {
    set kind partitions
  } elseif {$name eq $sram_master} {
    set kind srams
  } elseif {$name eq $pll_master} {
    set kind pll
  } elseif {$type eq "CORE_WELLTAP"} {
    set kind taps
  } elseif {$type eq "CORE_SPACER"} {
    set kind spacers
  } elseif {[string match CORE* $type]} {
    set kind cells
  } else {
    give_up "instance [$inst getName] of $name has class $type"
  }
  dict incr count $kind
  dict set area $kind [expr {[dict get $area $kind] + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
}
foreach kind {cells taps srams pll partitions spacers} {
  puts [format "  %-10s %6d instances %12.0f um2" $kind [dict get $count $kind] [dict get $area $kind]]
}
foreach {kind wanted} {srams 5 pll 1 partitions 4} {
  if {[dict get $count $kind] != $wanted} { give_up "[dict get $count $kind] $kind, expected $wanted" }
}
if {[dict get $count cells] == 0 || [dict get $count taps] == 0} { give_up "no cells or no taps in $def_file" }

# Compare with the target
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set free_area [expr {$core_area - [dict get $area partitions]}]
set own_area [expr {[dict get $area cells] + [dict get $area taps] + [dict get $area srams] + [dict get $area pll]}]
set utilization [expr {100.0 * $own_area / $free_area}]
set passed [expr {$utilization >= $low && $utilization <= $high}]
puts [format "  core %.0f um2, less the partitions %.0f um2, own area %.1f um2" $core_area $free_area $own_area]
puts [format "top utilization of %s %.4f%% (band %.1f%% to %.1f%%): %s" $level $utilization $low $high \
  [expr {$passed ? "PASS" : "FAIL"}]]
exit [expr {$passed ? 0 : 1}]
