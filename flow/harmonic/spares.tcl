# Harmonic partition spare cell groups

source [file join [file dirname [info script]] load.tcl]
load_stage 4_gpl

set block [ord::get_db_block]
source [file join [file dirname [info script]] .. common spares.tcl]

# Cover the placed logic and the whole core with groups
# Legalization after the clock tree and repair pushed cells up to 90 um from
# their first places, into corners that global placement had left empty, so
# every site of the core is covered, not only the cells as placed here.
proc partition_label {x y} { return logic }
spare_plan_init
set core [$block getCoreArea]
set step [expr {round($spare_bin * $spare_dbu)}]
set area {}
for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
  for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax]} {incr y $step} {
    lappend area [list $x $y]
  }
}
spare_cover [spare_function_cells] $spare_radius $spare_bin partition_label $area

# Hang every spare flop below one clock gate
# With a gate for each quarter of the core the tree came out with 20 more
# clock cells, 0.2 mW more on the workload and 0.08 ns more insertion than
# with one gate in the middle (run spare_gate_trial).
proc partition_region {x y} { return core }

# Build the groups on the scan enable and the clocks of their nearest registers
set registers {}
foreach inst [spare_function_cells] {
  if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm GCLK] eq "NULL"} { lappend registers $inst }
}
set table [spare_build [[$block findBTerm $scan_enable_port] getNet] $registers partition_region]
spare_hold $table

file mkdir $build_dir/reports
spare_report $table $build_dir/reports/spares.txt
spare_write_regions $build_dir/reports/spare_regions.txt
spare_reach

save_stage 4_spare
