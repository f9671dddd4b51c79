# Power of one routed level on the workload

set power_level $::env(POWER_LEVEL)
set def_file $::env(POWER_DEF)
set saif_file $::env(POWER_SAIF)
set scope $::env(POWER_SCOPE)
set out_dir $::env(POWER_OUT)
set_cmd_units -capacitance pF
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre

# Read the level's views at the typical corner
# The level's settings name a corner of their own, so this one is set after them.
if {$power_level ni {blff_top blff_harmonic}} {
  error "power: unknown level $power_level"
}
if {$power_level eq "blff_top"} {
  source [expr {[info exists ::env(TOP_SETTINGS)] ? $::env(TOP_SETTINGS) : "flow/top/settings.tcl"}]
} else {
  source flow/harmonic/settings.tcl
}
set power_corner tt_025C_1v80
set libs [list [dict get $lib_by_corner $power_corner]]
set lefs [list $tech_lef $cell_lef]
if {$power_level eq "blff_top"} {
  lappend libs $sram_lib [format $pll_lib_pattern $power_corner] [format $partition_lib_pattern $power_corner]
  lappend lefs $sram_lef $pll_lef $partition_lef
}
foreach file [list {*}$libs {*}$lefs $def_file $saif_file $sdc_file $rules] {
  if {![file readable $file]} { error "power: missing input $file" }
}
foreach lib $libs {
  read_liberty $lib
}
foreach lef $lefs {
  read_lef $lef
}
read_def $def_file

# Take the functional mode's clocks through the built tree
# POWER_MODE picks the grade, func (75 MHz) unless set, and must match the
# clock period that the workload ran at.
set ::MODE [expr {[info exists ::env(POWER_MODE)] ? $::env(POWER_MODE) : "func"}]
if {$::MODE ni {func func_fast}} {
  error "power: $::MODE is not a functional mode"
}
read_sdc $sdc_file
set_propagated_clock [all_clocks]
puts "power of $power_level in mode $::MODE"

# Extract the routed wires with the kit's nominal rules
file mkdir $out_dir
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $rules
write_spef $out_dir/$power_corner.spef
read_spef $out_dir/$power_corner.spef

# Annotate the simulated activity
read_saif -scope $scope $saif_file
report_activity_annotation > $out_dir/annotation.txt
report_activity_annotation -report_unannotated > $out_dir/unannotated.txt

# Count the pins and the driven nets by the origin of their activity
# Pins of an ungated clock take the clock's own rate, which equals the
# simulated one, before the simulation's figure.
set pin_origins [dict create]
set net_origins [dict create]
foreach pin [get_pins -hierarchical *] {
  set origin [lindex [get_property $pin activity] 2]
  dict incr pin_origins $origin
  if {[get_property $pin direction] eq "output" && [get_nets -quiet -of_objects $pin] ne ""} {
    dict incr net_origins $origin
  }
}
set file [open $out_dir/annotation_counts.txt w]
dict for {origin count} $pin_origins { puts $file "pins $origin $count" }
dict for {origin count} $net_origins { puts $file "driven_nets $origin $count" }
close $file
puts "activity origins of pins: $pin_origins; of driven nets: $net_origins"

# Report the groups and every instance
report_power -digits 6 > $out_dir/groups.txt
report_power -instances [get_cells *] -digits 9 > $out_dir/instances.txt

# Find the clock gates whose GATE is on a tie cell
# The layout adds spare clock gates with GATE on a spare group's tie net,
# so they are found by that net's driver, whatever their names.
set block [ord::get_db_block]
set gate_ties [dict create]
foreach inst [$block getInsts] {
  if {![string match *dlclkp* [[$inst getMaster] getName]]} continue
  set gate_pin [$inst findITerm GATE]
  if {$gate_pin eq "NULL" || [$gate_pin getNet] eq "NULL"} {
    error "power: clock gate [$inst getName] has no net on GATE"
  }
  foreach iterm [[$gate_pin getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match *__conb_* [[[$iterm getInst] getMaster] getName]]} {
      dict set gate_ties [$inst getName] [[$iterm getMTerm] getName]
    }
  }
}
puts "clock gates on a tie net: [dict size $gate_ties]"

# Mark the cells and flops below the tied gates
set register_clock_pins [all_registers -edge_triggered -clock_pins]
set register_cells {}
foreach pin $register_clock_pins {
  lappend register_cells [get_full_name [get_cells -of_objects $pin]]
}
set registers [dict create]
foreach name $register_cells { dict set registers $name 1 }
set spare_subtree [dict create]
set spare_flops [dict create]
proc mark_subtree {inst} {
  global spare_subtree spare_flops registers
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} continue
      set load_inst [$load getInst]
      set load_name [$load_inst getName]
      if {[dict exists $registers $load_name]} {
        dict set spare_flops $load_name 1
      } elseif {![dict exists $spare_subtree $load_name]} {
        dict set spare_subtree $load_name 1
        mark_subtree $load_inst
      }
    }
  }
}
dict for {name tie} $gate_ties {
  dict set spare_subtree $name 1
  mark_subtree [$block findInst $name]
}
foreach name $register_cells {
  if {[string match spare_g* $name]} { dict set spare_flops $name 1 }
}

# A spare leaf is a tied gate, a cell below one, or a clock buffer or
# inverter whose loads are spare flops or other spare leaves alone. A tied
# gate's output may carry no clock for the timer, so its subtree counts
# whatever its clock flag says. Release 1.5's layouts have no spare gates,
# and the last rule finds their spare part of the tree.
proc spare_leaf {inst} {
  global spare_leaf_memo spare_flops spare_subtree
  set name [$inst getName]
  if {[dict exists $spare_subtree $name]} { return 1 }
  if {[info exists spare_leaf_memo($name)]} { return $spare_leaf_memo($name) }
  set spare_leaf_memo($name) 0
  set master [[$inst getMaster] getName]
  if {![regexp {__clk(buf|inv)_} $master]} { return 0 }
  set loads 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} continue
      set load_inst [$load getInst]
      incr loads
      if {[dict exists $spare_flops [$load_inst getName]] && [$load getMTerm] ne "NULL" && [[$load getMTerm] getName] eq "CLK"} continue
      if {[spare_leaf $load_inst]} continue
      return 0
    }
  }
  set spare_leaf_memo($name) [expr {$loads > 0}]
  return $spare_leaf_memo($name)
}

# List each cell with its master and its place in the clock network
set file [open $out_dir/cells.tsv w]
puts $file "instance\tmaster\tclock_network\tregister\tspare_leaf\tspare_flop"
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  set clock_network 0
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction==output"] {
    if {[llength [get_property $pin clocks]]} { set clock_network 1; break }
  }
  set db_inst [$block findInst $name]
  set leaf [expr {[dict exists $spare_subtree $name] || ($db_inst ne "NULL" && $clock_network && [spare_leaf $db_inst])}]
  puts $file [join [list $name [get_property $inst ref_name] $clock_network [dict exists $registers $name] $leaf \
    [dict exists $spare_flops $name]] \t]
}
close $file

# List each macro clock pin with its activity
set file [open $out_dir/macro_clock_pins.tsv w]
puts $file "pin\tmaster\ttransitions_per_s\torigin"
foreach pin $register_clock_pins {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match sky130_fd_sc_hd__* $master]} continue
  set activity [get_property $pin activity]
  puts $file [join [list [get_full_name $pin] $master [lindex $activity 0] [lindex $activity 2]] \t]
}
close $file

# List each clock gate's clock and gated clock activity
set file [open $out_dir/clock_gates.tsv w]
puts $file "instance\tclock_per_s\tgated_per_s\tgate_tie"
foreach inst [get_cells -quiet -filter "ref_name =~ *dlclkp*" *] {
  set name [get_full_name $inst]
  set tie [expr {[dict exists $gate_ties $name] ? [dict get $gate_ties $name] : ""}]
  puts $file [join [list $name [lindex [get_property [get_pins $name/CLK] activity] 0] \
    [lindex [get_property [get_pins $name/GCLK] activity] 0] $tie] \t]
}
close $file

# List the spare flops' clock pins with their load and activity
set file [open $out_dir/spare_clock_pins.tsv w]
puts $file "pin\tcapacitance_pf\ttransitions_per_s"
foreach pin $register_clock_pins {
  set name [get_full_name $pin]
  if {![dict exists $spare_flops [get_full_name [get_cells -of_objects $pin]]]} continue
  set port [get_lib_pins */[get_property [get_cells -of_objects $pin] ref_name]/[get_property $pin lib_pin_name]]
  puts $file [join [list $name [get_property $port capacitance] [lindex [get_property $pin activity] 0]] \t]
}
close $file

# Report the registers again with their clock pins still
# An ungated clock pin takes its clock's rate whatever is set on it, so the
# clocks go first, and every pin keeps the simulated rate. The difference
# between the last two reports is the power that each flop's clock pin draws.
delete_clock [all_clocks]
report_power -digits 6 > $out_dir/groups_without_clocks.txt
report_power -instances [get_cells $register_cells] -digits 9 > $out_dir/registers.txt
set_power_activity -pins $register_clock_pins -activity 0 -duty 0.5
report_power -instances [get_cells $register_cells] -digits 9 > $out_dir/registers_clock_still.txt
puts "power of $power_level written into $out_dir"
