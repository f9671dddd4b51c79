# Top level scan stitching by location

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

source [file join [file dirname [info script]] .. common scan.tcl]

# Clock mux that an instance's clock pin traces back to
# The trace passes clock gates, buffers and inverters, so it must run before
# the clock tree is built.
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    if {$net eq "NULL"} break
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    set name [$driver getName]
    foreach {domain pattern} $::scan_clock_muxes {
      if {[string match $pattern $name]} { return $domain }
    }
    set next ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK A}} { set next [$iterm getNet] }
    }
    set net $next
  }
  error "no clock mux found behind [$inst getName]"
}

# Collect the scan flops with their clock domains
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"} {
    lappend flops $inst
    dict set domain_of [$inst getName] [clock_source $inst]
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
  # Placement may have put a buffer between the two stages
  set follower ""
  set search [list [[$inst findITerm Q] getNet]]
  while {[llength $search] && $follower eq ""} {
    set net [lindex $search 0]
    set search [lrange $search 1 end]
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "D" && $load in $flops} {
        set follower $load
      } elseif {[$iterm isInputSignal] && [regexp {__(buf|clkbuf|inv|clkinv)_[0-9]+$} [[$load getMaster] getName]]} {
        lappend search [[$load findITerm [expr {[$load findITerm X] ne "NULL" ? "X" : "Y"}]] getNet]
      }
    }
  }
  if {$follower eq ""} {
    error "synchronizer first stage $name feeds no second stage"
  }
  if {[dict get $domain_of $name] ne [dict get $domain_of [$follower getName]]} {
    error "synchronizer $name and its second stage are clocked apart"
  }
  dict set second_stage $name $follower
}
puts "synchronizer first stages: [dict size $second_stage]"

# Split the flops by domain, and the core flops west to east into strips of equal count
set followers [dict values $second_stage]
set by_domain [dict create]
foreach inst $flops {
  if {$inst in $followers} continue
  lassign [$inst getLocation] x y
  dict lappend by_domain [dict get $domain_of [$inst getName]] [list $inst $x $y]
}
set chain 0
foreach {domain count} $scan_chains_by_domain {
  if {![dict exists $by_domain $domain]} {
    error "no scan flops in the $domain domain"
  }
  set placed [lsort -integer -index 1 [dict get $by_domain $domain]]
  set per_chain [expr {int(ceil([llength $placed] / double($count)))}]
  for {set strip 0} {$strip < $count} {incr strip} {
    set chain_members($chain) [lrange $placed [expr {$strip * $per_chain}] [expr {($strip + 1) * $per_chain - 1}]]
    if {![llength $chain_members($chain)]} {
      error "chain $chain of the $domain domain has no flops"
    }
    set chain_domain($chain) $domain
    incr chain
  }
}
if {$chain != $scan_chains} {
  error "$chain chains made, $scan_chains wanted"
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

set band [expr {round($scan_band_height * $dbu)}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set xs [lmap entry $chain_members($chain) { lindex $entry 1 }]
  set middle [expr {([lindex $xs 0] + [lindex $xs end]) / 2}]
  set west {}
  set east {}
  foreach entry $chain_members($chain) {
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
  set in_name [format $scan_in_pattern [expr {$scan_first_port + $chain}]]
  set out_name [format $scan_out_pattern [expr {$scan_first_port + $chain}]]
  lappend old_drivers {*}[stitch_chain $in_name $out_name $chain_order($chain) $second_stage \
    $scan_out_buffer "scan_out_buffer_$chain"]
  set last [lindex $chain_order($chain) end]
  puts "chain $in_name to $out_name: [llength $chain_order($chain)] $chain_domain($chain) flops, ends on [$last getName]"
}

# Remove what drove the tied scan outputs
remove_dead_drivers $old_drivers

global_connect
