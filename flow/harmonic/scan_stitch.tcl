# Harmonic partition scan stitching by location

source [file join [file dirname [info script]] load.tcl]
load_stage 4_spare

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

source [file join [file dirname [info script]] .. common scan.tcl]

# Collect the scan flops with their places
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"} {
    lappend flops $inst
  }
}
puts "scan flops: [llength $flops]"

# Find synchronizer first stages and the second stage each one feeds
set second_stage {}
foreach inst $flops {
  set name [$inst getName]
  set first 0
  foreach pattern $sync_first_stage_patterns {
    if {[string match $pattern $name]} { set first 1 }
  }
  if {!$first} continue
  set follower ""
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [$iterm getInst] in $flops} {
      set follower [$iterm getInst]
    }
  }
  if {$follower eq ""} {
    error "synchronizer first stage $name feeds no second stage"
  }
  dict set second_stage $name $follower
}
puts "synchronizer first stages: [dict size $second_stage]"

# Split the flops west to east into one strip per chain, of equal counts
set followers [dict values $second_stage]
set band [expr {round($scan_band_height * $dbu)}]
set placed {}
foreach inst $flops {
  if {$inst in $followers} continue
  lassign [$inst getLocation] x y
  lappend placed [list $inst $x $y]
}
set placed [lsort -integer -index 1 $placed]
set per_chain [expr {int(ceil([llength $placed] / double($scan_chains)))}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members($chain) [lrange $placed [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  if {![llength $members($chain)]} {
    error "chain $chain has no flops"
  }
}

# Order each strip up its west half and down its east half, snaking within bands
proc band_order {entries band up} {
  set keyed {}
  foreach entry $entries {
    lassign $entry inst x y
    set row [expr {$y / $band}]
    set key_row [expr {$up ? $row : -$row}]
    set key_x [expr {($row % 2) ? -$x : $x}]
    lappend keyed [list $key_row $key_x $inst]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set xs [lmap entry $members($chain) { lindex $entry 1 }]
  set middle [expr {([lindex $xs 0] + [lindex $xs end]) / 2}]
  set west {}
  set east {}
  foreach entry $members($chain) {
    if {[lindex $entry 1] < $middle} { lappend west $entry } else { lappend east $entry }
  }
  set order [concat [band_order $west $band 1] [band_order $east $band 0]]

  # Put each second stage right behind its first stage
  set chained {}
  foreach inst $order {
    lappend chained $inst
    if {[dict exists $second_stage [$inst getName]]} {
      lappend chained [dict get $second_stage [$inst getName]]
    }
  }
  set chain_order($chain) [end_on_function $chained $second_stage]
}

# Stitch each chain from its scan input to its scan output
set old_drivers {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set in_name [format $scan_in_pattern $chain]
  set out_name [format $scan_out_pattern $chain]
  lappend old_drivers {*}[stitch_chain $in_name $out_name $chain_order($chain) $second_stage \
    $scan_out_buffer "scan_out_buffer_$chain"]
  set last [lindex $chain_order($chain) end]
  puts "chain $chain: [llength $chain_order($chain)] flops, ends on [$last getName]"
}

# Remove what drove the tied scan outputs
remove_dead_drivers $old_drivers

global_connect
save_stage 5_stitch
