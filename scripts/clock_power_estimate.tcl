# Clock network power of a placed level on the workload

set power_level $::env(POWER_LEVEL)
set db_file $::env(POWER_DB)
set saif_file $::env(POWER_SAIF)
set scope $::env(POWER_SCOPE)
set out_dir $::env(POWER_OUT)
if {$power_level ni {blff_top blff_harmonic}} {
  error "clock power: unknown level $power_level"
}
if {$power_level eq "blff_top"} {
  source [expr {[info exists ::env(TOP_SETTINGS)] ? $::env(TOP_SETTINGS) : "flow/top/settings.tcl"}]
} else {
  source flow/harmonic/settings.tcl
}
foreach file [list $db_file $saif_file $sdc_file] {
  if {![file readable $file]} { error "clock power: missing input $file" }
}

# Read the typical views and the database
set power_corner tt_025C_1v80
read_liberty [dict get $lib_by_corner $power_corner]
if {$power_level eq "blff_top"} {
  read_liberty $sram_lib
  read_liberty [format $pll_lib_pattern $power_corner]
  read_liberty [format $partition_lib_pattern $power_corner]
}
read_db $db_file
set ::MODE func
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Estimate the wires from placement and annotate the simulated activity
# Nets that the simulated layout did not hold, such as new tree nets, take
# the activity that the tool propagates.
source $wire_rc_file
estimate_parasitics -placement
read_saif -scope $scope $saif_file
file mkdir $out_dir
report_activity_annotation > $out_dir/annotation.txt

# Still the clock below each spare clock gate
# The workload was simulated on a layout whose spare flops ran on the free
# clock, so their pins carry the clock's rate. Below a gate whose GATE is on
# a tie-low and whose SCE is on scan_en, low in the workload, every pin is
# still.
set block [ord::get_db_block]
set still {}
set pending {}
foreach inst [$block getInsts] {
  if {[string match spare_gate_* [$inst getName]]} { lappend pending [[$inst findITerm GCLK] getNet] }
}
set gate_count [llength $pending]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend still [$inst getName]/[[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && [regexp {__(clk)?(buf|inv)|__clkdlybuf|__dlygate} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
      }
    }
  }
}
# Pads that balance a spare gate's branch stand ahead of the gate and run
set spare_pads [dict create]
foreach inst [$block getInsts] {
  if {![string match spare_gate_* [$inst getName]]} continue
  set iterm [$inst findITerm CLK]
  while {1} {
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq "" || ![string match clock_pad* [$driver getName]]} break
    dict set spare_pads [$driver getName] 1
    set iterm [$driver findITerm A]
  }
}
if {[llength $still]} {
  set_power_activity -pins [get_pins $still] -activity 0 -duty 0
}
puts "spare clock gates: $gate_count, pins held still below them: [llength $still]"
report_power -digits 6 > $out_dir/groups.txt

# Cells below a spare clock gate, or feeding spare flops alone
proc spare_only {inst} {
  global spare_only_memo
  set name [$inst getName]
  if {[info exists spare_only_memo($name)]} { return $spare_only_memo($name) }
  set spare_only_memo($name) 0
  if {![regexp {__(clk)?(buf|inv|dlygate|dlymetal)|__clkdlybuf} [[$inst getMaster] getName]]} { return 0 }
  set loads 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} continue
      incr loads
      if {[regexp {^spare_g[0-9]+_sdfrtp} [[$load getInst] getName]]} continue
      if {[spare_only [$load getInst]]} continue
      return 0
    }
  }
  set spare_only_memo($name) [expr {$loads > 0}]
  return $spare_only_memo($name)
}

# Sum the power of the clock network by part
# Each cell that drives a clock, and each flop's clock pin, is counted once.
set scene [lindex [sta::scenes] 0]
set sums [dict create]
set counts [dict create]
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  set db_inst [$block findInst $name]
  if {$db_inst eq "NULL" || [[$db_inst getMaster] isBlock]} continue
  set master [[$db_inst getMaster] getName]
  set clock 0
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction==output"] {
    if {[llength [get_property $pin clocks]]} { set clock 1; break }
  }
  if {[regexp {^spare_gate_} $name]} {
    set part spare_gates
  } elseif {[regexp {^spare_g[0-9]+_sdfrtp} $name]} {
    set part spare_flops
  } elseif {[dict exists $spare_pads $name]} {
    set part spare_gate_pads
  } elseif {[spare_only $db_inst]} {
    set part spare_tree
  } elseif {$clock} {
    set part other_clock_cells
  } else {
    continue
  }
  lassign [sta::instance_power $inst $scene] internal switching leakage total
  dict set sums $part [expr {[dict exists $sums $part] ? [dict get $sums $part] + $total : $total}]
  dict incr counts $part
}

# Write the parts in mW
set file [open $out_dir/clock_parts.txt w]
puts $file "Clock network of $db_file at $power_corner on $saif_file (placement wire estimate)"
puts $file [format "%-20s %6s %10s" part cells mW]
foreach part {other_clock_cells spare_gate_pads spare_gates spare_tree spare_flops} {
  set power [expr {[dict exists $sums $part] ? [dict get $sums $part] * 1e3 : 0.0}]
  set count [expr {[dict exists $counts $part] ? [dict get $counts $part] : 0}]
  puts $file [format "%-20s %6d %10.4f" $part $count $power]
  puts [format "FIGURE clock_power_%s_mw %.4f" $part $power]
  puts [format "FIGURE clock_power_%s_cells %d" $part $count]
}
close $file
puts "clock power written to $out_dir/clock_parts.txt"
