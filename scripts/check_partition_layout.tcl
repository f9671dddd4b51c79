# Harmonic partition layout check

# Read the flow's settings and the layouts to judge
set flow_dir [file join [file dirname [info script]] .. flow harmonic]
if {![info exists ::env(HARMONIC_BUILD)]} { set ::env(HARMONIC_BUILD) build/harmonic }
if {![info exists ::env(HARMONIC_SDC)]} { set ::env(HARMONIC_SDC) constraints/blff_harmonic.sdc }
source [file join $flow_dir settings.tcl]
set placed_def [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$build_dir/6_place.def"}]
set floorplan_def [expr {[info exists ::env(CHECK_FLOORPLAN_DEF)] ? $::env(CHECK_FLOORPLAN_DEF) : "$build_dir/1_floorplan.def"}]
set utilization_low 47.0
set utilization_high 50.0
set clock_pin_tolerance 20.0

set failures 0
proc fail {text} {
  global failures
  incr failures
  puts "FAIL $text"
}
proc pass {text} {
  puts "pass $text"
}

foreach file [list $tech_lef $cell_lef $placed_def $floorplan_def] {
  if {![file readable $file]} {
    puts "FAIL cannot read $file"
    exit 1
  }
}

# Read the placed partition
read_lef $tech_lef
read_lef $cell_lef
read_def $placed_def
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
puts [format "placed partition %.2f x %.2f um, %d cells" $die_width $die_height [llength [$block getInsts]]]

# Check the utilization at the floorplan, taps included, from the floorplan's components
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set cell_area 0.0
set taps 0
set in_components 0
set file [open $floorplan_def]
while {[gets $file line] >= 0} {
  if {[regexp {^COMPONENTS} $line]} { set in_components 1; continue }
  if {[regexp {^END COMPONENTS} $line]} { set in_components 0; continue }
  if {!$in_components || ![regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} continue
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    puts "FAIL unknown cell $master_name in $floorplan_def"
    exit 1
  }
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {$master_name eq $tap_cell} { incr taps }
}
close $file
# Compare unrounded, so that 50.02% fails although it prints as 50.0% at one decimal
set utilization [expr {100.0 * $cell_area / $core_area}]
set text [format "floorplan utilization %.3f%% (%.1f to %.1f%%), %.1f of %.1f um2, %d taps" \
  $utilization $utilization_low $utilization_high $cell_area $core_area $taps]
if {$taps == 0 || $utilization < $utilization_low || $utilization > $utilization_high} { fail $text } else { pass $text }

# Check the routing layers against met1 to met4
if {$min_layer ne "met1" || $max_layer ne "met4"} {
  fail "flow routes $min_layer to $max_layer, not met1 to met4"
} else {
  pass "flow routes met1 to met4"
}
set top_level [[[ord::get_db_tech] findLayer met4] getRoutingLevel]

# Layer of a wire, or the upper layer of a via
proc box_layer {box} {
  if {![$box isVia]} { return [$box getTechLayer] }
  set via [$box getTechVia]
  if {$via eq "NULL"} { set via [$box getBlockVia] }
  return [$via getTopLayer]
}
set high {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [box_layer $box]
      if {[$layer getRoutingLevel] > $top_level} { lappend high [$net getName]/[$layer getName] }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [box_layer $box]
      if {[$layer getRoutingLevel] > $top_level} { lappend high [$bterm getName]/[$layer getName] }
    }
  }
}
if {[llength $high]} { fail "shapes above met4: [lrange [lsort -unique $high] 0 9]" } else { pass "no shape above met4" }

# Check the routed signal wires, read from the DEF's nets, against met4
set routed_high {}
set routed_segments 0
set in_nets 0
set file [open $placed_def]
while {[gets $file line] >= 0} {
  if {[regexp {^NETS } $line]} { set in_nets 1; continue }
  if {[regexp {^END NETS} $line]} { set in_nets 0; continue }
  if {!$in_nets} continue
  foreach {-> layer} [regexp -all -inline {(?:ROUTED|NEW)\s+(\S+)} $line] {
    incr routed_segments
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    if {$tech_layer eq "NULL" || [$tech_layer getRoutingLevel] > $top_level} { lappend routed_high $layer }
  }
}
close $file
set text "$routed_segments routed signal segments"
if {[llength $routed_high]} { fail "$text, some on [lsort -unique $routed_high]" } else { pass "$text, none above met4" }

# Check the supply pins: met4 only
foreach net_name [list $power_net $ground_net] {
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    fail "no supply pin $net_name"
    continue
  }
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] { lappend layers [[$box getTechLayer] getName] }
  }
  set layers [lsort -unique $layers]
  if {$layers ne $strap_layer} { fail "supply pin $net_name on {$layers}" } else { pass "supply pin $net_name on $strap_layer" }
}

# Edge of a pin: the die edge that its shape touches
proc pin_place {bterm} {
  global die dbu
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set edge none
  if {[$box yMin] <= [$die yMin]} { set edge bottom }
  if {[$box yMax] >= [$die yMax]} { set edge top }
  if {[$box xMin] <= [$die xMin]} { set edge left }
  if {[$box xMax] >= [$die xMax]} { set edge right }
  list $edge [expr {$x / $dbu}] [expr {$y / $dbu}]
}

# Check each pin group's edge and stretch, and its order: patterns as listed, bits ascending
set grouped {}
foreach {edge start end patterns} $pin_groups {
  set wrong {}
  set count 0
  set order {}
  foreach pattern $patterns {
    set names {}
    foreach bterm [$block getBTerms] {
      if {![string match [string map {[ \\[ ] \\]} $pattern] [$bterm getName]]} continue
      lappend names [$bterm getName]
    }
    foreach name [lsort -dictionary $names] {
      set bterm [$block findBTerm $name]
      incr count
      lappend grouped $name
      lassign [pin_place $bterm] pin_edge x y
      lappend order [list $name $x]
      if {$pin_edge ne $edge || $x < $start * $die_width - 1 || $x > $end * $die_width + 1} {
        lappend wrong [format "%s (%s at %.1f)" $name $pin_edge $x]
      }
    }
  }
  set disorder {}
  foreach west_pin [lrange $order 0 end-1] east_pin [lrange $order 1 end] {
    if {[lindex $east_pin 1] <= [lindex $west_pin 1]} { lappend disorder "[lindex $east_pin 0] west of [lindex $west_pin 0]" }
  }
  set text "$count pins of {$patterns} on $edge [format %.2f-%.2f $start $end]"
  if {!$count} {
    fail "$text: none found"
  } elseif {[llength $wrong]} {
    fail "$text: [llength $wrong] misplaced, such as [lrange $wrong 0 3]"
  } elseif {[llength $disorder]} {
    fail "$text: out of order, [lrange $disorder 0 2]"
  } else {
    pass "$text, in order"
  }
}

# Check the clock pin at the middle of the interface edge
set clock_term [$block findBTerm $clock_pin]
lassign [pin_place $clock_term] edge x y
set text [format "clock pin on %s at %.1f um, middle at %.1f um" $edge $x [expr {$die_width / 2}]]
if {$edge ne "bottom" || abs($x - $die_width / 2) > $clock_pin_tolerance} { fail $text } else { pass $text }

# Check that every signal pin belongs to a group
set strays {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND} || $name eq $clock_pin || $name in $grouped} continue
  lappend strays $name
}
if {[llength $strays]} { fail "pins in no group: $strays" } else { pass "every signal pin in a group" }

# Source of a scan path: back from a net through buffers and inverters to a flop or an input port
proc scan_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return {none {}} }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[$inst findITerm SCD] ne "NULL"} { return [list flop [$inst getName]] }
    if {![regexp {__(buf|bufinv|clkbuf|clkdlybuf4s[0-9]+|dlygate4sd[0-9]+|dlymetal6s[0-9]+s|inv|clkinv)_[0-9]+$} $master]} { return [list logic [$inst getName]] }
    set net [[$inst findITerm A] getNet]
  }
  return {none {}}
}

# Check the scan chains: four, of scan flops, none ending on a synchronizer's first stage
set scan_flops {}
set plain_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    lappend scan_flops [$inst getName]
    lassign [scan_source [[$inst findITerm SCD] getNet]] kind source
    if {$kind ni {flop port}} {
      fail "scan input of [$inst getName] comes from $kind $source"
      continue
    }
    if {[info exists next($source)]} {
      fail "$source feeds the scan inputs of $next($source) and [$inst getName]"
    }
    set next($source) [$inst getName]
  } elseif {[regexp {__(df|edf)[a-z]+_[0-9]+$} [[$inst getMaster] getName]]} {
    lappend plain_flops [$inst getName]
  }
}
if {[llength $plain_flops]} {
  fail "[llength $plain_flops] flops without scan, such as [lrange $plain_flops 0 3]"
} else {
  pass "[llength $scan_flops] flops, all of them scan flops"
}
set chained 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set in_name [format $scan_in_pattern $chain]
  set out_term [$block findBTerm [format $scan_out_pattern $chain]]
  if {$out_term eq "NULL" || [$out_term getNet] eq "NULL"} {
    fail "chain $chain: no scan output"
    continue
  }
  lassign [scan_source [$out_term getNet]] kind last
  if {$kind ne "flop"} {
    fail "chain $chain: [$out_term getName] driven by $kind $last"
    continue
  }
  set length 0
  set member $in_name
  set seen {}
  while {[info exists next($member)] && $member ni $seen} {
    lappend seen $member
    set member $next($member)
    incr length
  }
  incr chained $length
  set first_stage 0
  foreach pattern $sync_first_stage_patterns {
    if {[string match $pattern $last]} { set first_stage 1 }
  }
  set text "chain $chain: $length flops from $in_name to [$out_term getName], last $last"
  if {$member ne $last || !$length} {
    fail "$text: the chain from the input ends on $member"
  } elseif {$first_stage} {
    fail "$text: ends on a synchronizer's first stage"
  } else {
    pass $text
  }
}
set missing [expr {[llength $scan_flops] - $chained}]
if {$missing} { fail "$missing scan flops in no chain" } else { pass "every scan flop in a chain" }

# Report the verdict
if {$failures} {
  puts "LAYOUT CHECK FAIL ($failures)"
  exit 1
}
puts "LAYOUT CHECK PASS"
exit 0
