# Static IR drop of a routed level at a breakdown's power

set ir_level $::env(IR_LEVEL)
set def_file $::env(IR_DEF)
set power_dir $::env(IR_POWER)
set out_dir $::env(IR_OUT)
set limits_file $::env(IR_LIMITS)
set kit_tech_lef $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
set supply_v 1.8

# Read the level's layout
if {$ir_level eq "blff_top"} {
  source [expr {[info exists ::env(TOP_SETTINGS)] ? $::env(TOP_SETTINGS) : "flow/top/settings.tcl"}]
  set lefs [list $tech_lef $cell_lef $sram_lef $pll_lef $partition_lef]
  set nets {VDD VSS VDD_PLL VSS_PLL}
  set report_dir $power_dir/top
} elseif {$ir_level eq "blff_harmonic"} {
  source flow/harmonic/settings.tcl
  set lefs [list $tech_lef $cell_lef]
  set nets {VDD VSS}
  set report_dir $power_dir/harmonic0
} else {
  error "IR drop: unknown level $ir_level"
}
foreach file [list {*}$lefs $def_file $kit_tech_lef $limits_file $report_dir/instances.txt $power_dir/breakdown.json] {
  if {![file readable $file]} { error "IR drop: missing input $file" }
}

# Check that the breakdown was made on this layout
set breakdown_text [read [set file [open $power_dir/breakdown.json]]]
close $file
set text $breakdown_text
if {![regexp "\"${ir_level}_def_sha256\": \"(\[0-9a-f\]+)\"" $text -> power_sha]} {
  error "IR drop: $power_dir/breakdown.json names no DEF of $ir_level"
}
set def_sha [lindex [exec sha256sum $def_file] 0]
if {$power_sha ne $def_sha} {
  error "IR drop: the breakdown in $power_dir was made on another $ir_level layout ([string range $power_sha 0 11], here [string range $def_sha 0 11])"
}
# Breakdowns written before the mode was recorded were all made in func.
if {![regexp {"mode": "(\w+)"} $text -> power_mode]} { set power_mode func }
puts "breakdown of $power_dir: mode $power_mode, $ir_level DEF [string range $def_sha 0 11]"
set libs [list [dict get $lib_by_corner tt_025C_1v80]]
if {$ir_level eq "blff_top"} {
  lappend libs $sram_lib [format $pll_lib_pattern tt_025C_1v80] [format $partition_lib_pattern tt_025C_1v80]
}
foreach lib $libs {
  read_liberty $lib
}
foreach lef $lefs {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Leave the timer no activity
# The grid analysis was seen to take a cell's current from the timer's power
# where that is larger than the figure set for the cell, so the timer is left
# with leakage alone and every instance carries the breakdown's figure below.
set_power_activity -global -density 0.0 -duty 0.5
set_power_activity -input -density 0.0 -duty 0.5

# Take the kit's sheet and via resistances
# The top is read with the platform's technology LEF, which gives no
# resistance for the vias above mcon, and the analysis would stop on them.
set kit_resistance [dict create]
set layer_name ""
set file [open $kit_tech_lef]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*LAYER\s+(\w+)\s*$} $line -> name]} {
    set layer_name $name
  } elseif {$layer_name ne "" && [regexp "^\\s*END\\s+$layer_name\\s*\$" $line]} {
    set layer_name ""
  } elseif {$layer_name ne "" && [regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)\s*;} $line -> value]} {
    dict set kit_resistance $layer_name $value
  }
}
close $file
# The grid starts at the cells' li1 rails, so the contacts below it are left alone.
set above_li1 0
foreach layer [$tech getLayers] {
  set type [$layer getType]
  set name [$layer getName]
  if {$name eq "li1"} { set above_li1 1 }
  if {!$above_li1 || $type ni {ROUTING CUT}} continue
  if {![dict exists $kit_resistance $name]} { error "IR drop: the kit gives no resistance for $name" }
  $layer setResistance [dict get $kit_resistance $name]
}
puts "resistances of the kit: $kit_resistance"

# Read the fixed macro figures of the limits
set text [read [set file [open $limits_file]]]
close $file
set fixed_w [dict create]
foreach {line master value} [regexp -all -inline -line {^macro_mw\.(\w+)\s*=\s*([0-9.]+)} $text] {
  dict set fixed_w $master [expr {$value * 1e-3}]
}
if {$ir_level eq "blff_top"} {
  foreach master [list $sram_master $pll_master] {
    if {![dict exists $fixed_w $master]} { error "IR drop: no macro_mw.$master in $limits_file" }
  }
}

# Read each instance's power from the breakdown's report
proc read_instance_power {path} {
  set power [dict create]
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+(\S+)\s*$} $line \
           -> internal switching leakage total name]} {
      dict set power [string map {\\ {}} $name] $total
    }
  }
  close $file
  if {![dict size $power]} { error "IR drop: no instance rows in $path" }
  return $power
}
proc report_total {path} {
  set file [open $path]
  set text [read $file]
  close $file
  if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+([0-9.eE+-]+)} $text -> total]} {
    error "IR drop: no Total row in $path"
  }
  return $total
}
set power [read_instance_power $report_dir/instances.txt]

# Add the macros' fixed figures and each partition copy's own power
# A partition copy draws its own run's power on top of the nets that the
# top's report gives it, and an SRAM and the PLL the limits' figures on top
# of their Liberty's, as sign-off counts them.
set added 0.0
set partitions 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  if {![dict exists $power $name]} { error "IR drop: $name is not in $report_dir/instances.txt" }
  if {[dict exists $fixed_w $master] && $ir_level eq "blff_top"} {
    dict set power $name [expr {[dict get $power $name] + [dict get $fixed_w $master]}]
    set added [expr {$added + [dict get $fixed_w $master]}]
  } elseif {$master eq "blff_harmonic"} {
    if {![regexp {^u_harm(\d)$} $name -> copy]} { error "IR drop: partition copy $name is not u_harmN" }
    set copy_w [report_total $power_dir/harmonic$copy/groups.txt]
    dict set power $name [expr {[dict get $power $name] + $copy_w}]
    set added [expr {$added + $copy_w}]
    incr partitions
  }
}
if {$ir_level eq "blff_top" && $partitions != 4} { error "IR drop: $partitions partition copies, 4 expected" }
if {[dict size $power] != [llength [$block getInsts]]} {
  error "IR drop: [dict size $power] instances in the report, [llength [$block getInsts]] in the layout"
}

# Set every instance's power, the macros' with their fixed figures
set total 0.0
foreach inst [$block getInsts] {
  set value [dict get $power [string map {\\ {}} [$inst getName]]]
  set_pdnsim_inst_power -inst [$inst getName] -power $value
  set total [expr {$total + $value}]
}
puts [format "instance power of %s: %.3f mW, of which %.3f mW fixed macro figures and partition copies" \
  $ir_level [expr {$total * 1e3}] [expr {$added * 1e3}]]

# Hold the sum to the breakdown's total of the level
set pattern [expr {$ir_level eq "blff_top" ? {"whole_mw": \{[^\}]*"total_mw": ([0-9.eE+-]+)} : {"partition": \{\s*"total_mw": ([0-9.eE+-]+)}}]
if {![regexp $pattern $breakdown_text -> breakdown_mw]} { error "IR drop: no total of $ir_level in $power_dir/breakdown.json" }
if {abs($total * 1e3 - $breakdown_mw) > 1e-4 * $breakdown_mw} {
  error "IR drop: the instances draw [format %.4f [expr {$total * 1e3}]] mW, the breakdown's $ir_level [format %.4f $breakdown_mw] mW"
}
puts [format "instance power equals the breakdown's total of %s, %.3f mW" $ir_level $breakdown_mw]

# Analyze each supply net from its block pins
# A net with block pins is fed at them, on their met5 shapes at the top and
# their met4 straps in the partition, as sign-off feeds it.
file mkdir $out_dir
set summary [open $out_dir/ir_drop.tsv.new w]
puts $summary [join {level net supply_v net_power_mw worst_drop_mv worst_drop_pct average_drop_mv worst_instance} \t]
foreach net $nets {
  set db_net [$block findNet $net]
  if {$db_net eq "NULL"} { error "IR drop: no net $net" }
  if {![llength [$db_net getBTerms]]} { error "IR drop: net $net has no block pin to feed it" }
  utl::teeStringBegin
  analyze_power_grid -net $net -voltage_file $out_dir/$net.voltage.csv -error_file $out_dir/$net.errors.txt
  set text [utl::teeStringEnd]
  set figures [dict create]
  foreach {key pattern} {power {Total power\s*:\s*(\S+)} supply {Supply voltage\s*:\s*(\S+)}
                         worst {Worstcase IR drop\s*:\s*(\S+)} average {Average IR drop\s*:\s*(\S+)}} {
    if {![regexp $pattern $text -> value]} { error "IR drop: no $key figure in the report of $net" }
    dict set figures $key $value
  }

  # Find the worst instance pin in the voltage file
  # The report rounds to three digits and the file to about 1 uV, so the figure is
  # taken here and held to the report within both.
  set supply [dict get $figures supply]
  set worst_drop -1.0
  set worst_pin ""
  set pins 0
  set file [open $out_dir/$net.voltage.csv]
  gets $file header
  if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} { error "IR drop: unknown header in $net.voltage.csv: $header" }
  while {[gets $file line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 6} { error "IR drop: unparsed line in $net.voltage.csv: $line" }
    set drop [expr {abs($supply - [lindex $fields 5])}]
    incr pins
    if {$drop > $worst_drop} {
      set worst_drop $drop
      set worst_pin "[lindex $fields 0]/[lindex $fields 1] at ([lindex $fields 3], [lindex $fields 4])"
    }
  }
  close $file
  if {!$pins} { error "IR drop: no pin in $net.voltage.csv" }
  set reported [dict get $figures worst]
  if {abs($worst_drop - $reported) > 0.006 * $reported + 5e-6} {
    error "IR drop: $net worst pin drop [format %.6f $worst_drop] V, the report [format %.6f $reported] V"
  }
  set worst_pct [expr {$worst_drop / $supply_v * 100.0}]
  puts $summary [join [list $ir_level $net $supply [format %.3f [expr {[dict get $figures power] * 1e3}]] \
    [format %.4f [expr {$worst_drop * 1e3}]] [format %.5f $worst_pct] [format %.4f [expr {[dict get $figures average] * 1e3}]] \
    $worst_pin] \t]
  puts [format "IR drop %s %s: worst %.4f mV (%.4f%% of %.1f V) at %s, average %.3f mV, %.3f mW on the net, %d pins" \
    $ir_level $net [expr {$worst_drop * 1e3}] $worst_pct $supply_v $worst_pin [expr {[dict get $figures average] * 1e3}] \
    [expr {[dict get $figures power] * 1e3}] $pins]
}
close $summary
file rename -force $out_dir/ir_drop.tsv.new $out_dir/ir_drop.tsv
puts "IR drop of $ir_level written to $out_dir/ir_drop.tsv"
puts "IR drop of $ir_level at the power of $power_dir: PASS"
