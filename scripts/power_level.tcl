# Power of one routed level on the workload

set level $::env(POWER_LEVEL)
set def_file $::env(POWER_DEF)
set saif_file $::env(POWER_SAIF)
set scope $::env(POWER_SCOPE)
set out_dir $::env(POWER_OUT)
set_cmd_units -capacitance pF
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre

# Read the level's views at the typical corner
# The level's settings name a corner of their own, so this one is set after them.
if {$level ni {blff_top blff_harmonic}} {
  error "power: unknown level $level"
}
source flow/[expr {$level eq "blff_top" ? "top" : "harmonic"}]/settings.tcl
set power_corner tt_025C_1v80
set libs [list [dict get $lib_by_corner $power_corner]]
set lefs [list $tech_lef $cell_lef]
if {$level eq "blff_top"} {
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
set ::MODE func
read_sdc $sdc_file
set_propagated_clock [all_clocks]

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

# List each cell with its master and its place in the clock network
# A spare leaf is a clock buffer or inverter whose loads are spare flops or
# other spare leaves alone.
set block [ord::get_db_block]
proc spare_leaf {inst} {
  global spare_leaf_memo
  set name [$inst getName]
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
      if {[string match spare_g* [$load_inst getName]] && [$load getMTerm] ne "NULL" && [[$load getMTerm] getName] eq "CLK"} continue
      if {[spare_leaf $load_inst]} continue
      return 0
    }
  }
  set spare_leaf_memo($name) [expr {$loads > 0}]
  return $spare_leaf_memo($name)
}
set register_clock_pins [all_registers -edge_triggered -clock_pins]
set register_cells {}
foreach pin $register_clock_pins {
  lappend register_cells [get_full_name [get_cells -of_objects $pin]]
}
set registers [dict create]
foreach name $register_cells { dict set registers $name 1 }
set file [open $out_dir/cells.tsv w]
puts $file "instance\tmaster\tclock_network\tregister\tspare_leaf"
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  set clock_network 0
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction==output"] {
    if {[llength [get_property $pin clocks]]} { set clock_network 1; break }
  }
  set db_inst [$block findInst $name]
  set leaf [expr {$db_inst ne "NULL" && $clock_network ? [spare_leaf $db_inst] : 0}]
  puts $file [join [list $name [get_property $inst ref_name] $clock_network [dict exists $registers $name] $leaf] \t]
}
close $file

# List each clock gate's clock and gated clock activity
set file [open $out_dir/clock_gates.tsv w]
puts $file "instance\tclock_per_s\tgated_per_s"
foreach inst [get_cells -quiet -filter "ref_name =~ *dlclkp*" *] {
  set name [get_full_name $inst]
  puts $file [join [list $name [lindex [get_property [get_pins $name/CLK] activity] 0] \
    [lindex [get_property [get_pins $name/GCLK] activity] 0]] \t]
}
close $file

# List the spare flops' clock pins with their load and activity
set file [open $out_dir/spare_clock_pins.tsv w]
puts $file "pin\tcapacitance_pf\ttransitions_per_s"
foreach pin $register_clock_pins {
  set name [get_full_name $pin]
  if {![string match spare_g* $name]} continue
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
puts "power of $level written into $out_dir"
