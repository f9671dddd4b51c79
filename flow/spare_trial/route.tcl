# Spare gate trial: open one region's spare clock gate on a copy of the routed top

source [file join [file dirname [info script]] .. top load.tcl]
read_abstracts

set start_db $::env(TRIAL_START_DB)
set gate_name $::env(TRIAL_GATE)
set trial_dir $::env(TRIAL_DIR)
file mkdir $trial_dir
set build_dir [file dirname $start_db]
load_stage_corners [file rootname [file tail $start_db]]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Driver of a net, as an instance pin
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# Find the gate and the tie that holds it
set gate [$block findInst $gate_name]
if {$gate eq "NULL" || ![string match *__sdlclkp_* [[$gate getMaster] getName]]} {
  error "no spare clock gate $gate_name"
}
set gate_pin [$gate findITerm GATE]
set low [$gate_pin getNet]
set tie_pin [net_driver $low]
if {$tie_pin eq "" || [[$tie_pin getMTerm] getName] ne "LO"} {
  error "$gate_name/GATE is not on a tie-low net"
}
set high [[[$tie_pin getInst] findITerm HI] getNet]

# Find the spare flops below the gate
set flops {}
set pending [list [[$gate findITerm GCLK] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^spare_g[0-9]+_sdfrtp} [$inst getName]]} {
      lappend flops $inst
    } elseif {[regexp {__(clk)?buf_|__clkdlybuf} [[$inst getMaster] getName]]} {
      lappend pending [[$inst findITerm X] getNet]
    }
  }
}
if {![llength $flops]} {
  error "no spare flop below $gate_name"
}
puts "spare gate $gate_name: [llength $flops] spare flops below, GATE on [$low getName], tie-high [$high getName]"

# Let the spare flop nearest to a register of the function sample that register
# Its Q stays in the chain alone, so the function is unchanged, while its D
# and its clock now carry a real path. A synchronizer's first stage, which
# may be metastable, is never sampled.
set registers {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] || [$inst findITerm Q] eq "NULL" || [$inst findITerm CLK] eq "NULL"} continue
  if {[[$inst findITerm Q] getNet] eq "NULL"} continue
  set first_stage 0
  foreach pattern $sync_first_stage_patterns {
    if {[string match $pattern [$inst getName]]} { set first_stage 1 }
  }
  if {$first_stage} continue
  lappend registers [list $inst {*}[$inst getLocation]]
}
set best ""
foreach candidate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops] {
  lassign [$candidate getLocation] flop_x flop_y
  foreach entry $registers {
    lassign $entry inst x y
    set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set flop $candidate
      set best_distance $distance
    }
  }
}
set sampled [[$best findITerm Q] getNet]
set flop_low [[$flop findITerm D] getNet]
puts [format "spare flop %s samples %s (%s/Q), %.1f um away" [$flop getName] [$sampled getName] [$best getName] \
  [expr {$best_distance / double($dbu)}]]

# Write the change's mapping
set mapping [open $trial_dir/mapping.txt w]
puts $mapping "# Spare gate trial on $start_db"
puts $mapping "connect [$flop getName] D [$sampled getName]"
puts $mapping "connect $gate_name GATE [$high getName]"
close $mapping

# Record the cells and the clock wires
# A clock net is one that reaches a clock pin. Each wire is kept as its
# length and bounding box.
proc cell_record {} {
  set lines {}
  foreach inst [[ord::get_db_block] getInsts] {
    lappend lines [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return [lsort $lines]
}
proc clock_wires {} {
  set wires [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set clock [expr {[$net getSigType] eq "CLOCK"}]
    if {!$clock} {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} { set clock 1; break }
      }
    }
    if {!$clock} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      dict set wires [$net getName] none
    } else {
      set box [$wire getBBox]
      dict set wires [$net getName] [list [$wire getLength] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $wires
}
set cells_before [cell_record]
set clocks_before [clock_wires]
puts "clock nets recorded: [dict size $clocks_before]"

# Move GATE to the tie-high and the flop's D to the sampled net
# The tie nets carry dont_touch, which is lifted while the pins move and
# then put back.
set touched [list $low $high $flop_low $sampled]
set held {}
foreach net $touched {
  if {[$net isDoNotTouch]} {
    lappend held $net
    $net setDoNotTouch 0
  }
}
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental -allow_congestion
$gate_pin disconnect
$gate_pin connect $high
[$flop findITerm D] disconnect
[$flop findITerm D] connect $sampled
foreach net [lsort -unique $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# Route the touched nets in detail
# The router may move neighbouring signal wires out of the way. Antennas
# are left to layer hopping, since a diode would be a new cell.
detailed_route -output_drc $trial_dir/route_drc.rpt -bottom_routing_layer $min_layer -top_routing_layer $max_layer \
  -verbose 1
foreach net $held {
  $net setDoNotTouch 1
}

# Check the route, the cells and the clock wires
set antennas [check_antennas -report_file $trial_dir/antenna.rpt]
set file [open $trial_dir/route_drc.rpt]
set drc [regexp -all -line {^\s*violation type:} [read $file]]
close $file
set unrouted {}
foreach net [lsort -unique $touched] {
  if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
set cells_changed [expr {[cell_record] ne $cells_before}]
set clocks_after [clock_wires]
set moved {}
dict for {name wire} $clocks_before {
  if {![dict exists $clocks_after $name] || [dict get $clocks_after $name] ne $wire} { lappend moved $name }
}
set lines [list \
  "start database: $start_db" \
  "opened gate: $gate_name, GATE from [$low getName] to [$high getName]" \
  "used spare flop: [$flop getName], D from [$flop_low getName] to [$sampled getName] ([$best getName]/Q),\
 [format %.1f [expr {$best_distance / double($dbu)}]] um away" \
  "spare flops below the gate: [llength $flops]" \
  "touched nets: [join [lmap net [lsort -unique $touched] {$net getName}] {, }]" \
  "touched nets without a wire: [llength $unrouted]" \
  "route rule violations: $drc" \
  "antenna violations: $antennas" \
  "cells added, removed, moved or resized: [expr {$cells_changed ? "yes" : "none"}]" \
  "clock nets: [dict size $clocks_after], wires moved: [llength $moved]"]
set file [open $trial_dir/route.txt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
foreach name [lrange $moved 0 9] {
  puts "moved clock wire: $name"
}
if {[llength $unrouted] || $drc || $antennas || $cells_changed || [llength $moved]} {
  error "the trial change is not a clean metal-only change, see $trial_dir/route.txt"
}

write_db $trial_dir/trial.odb.tmp
write_def $trial_dir/trial.def
file rename -force $trial_dir/trial.odb.tmp $trial_dir/trial.odb
puts "trial written: $trial_dir/trial.odb"
