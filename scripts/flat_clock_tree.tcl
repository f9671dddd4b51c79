# Flat clock insertion and skew across both levels

source [file join [file dirname [info script]] flat_design.tcl]

set corner ss_100C_1v60
set flat_mode func
set clock clk_core
set source_pin u_pll/clk_out
set failed 0

# Limits and plan figures, in ns
set insertion_limit 5.4
set skew_limit 0.8
set partition_skew_limit 0.25
# The top's own flops and SRAMs may spread over 0.40 ns (Specification, Clock insertion and skew)
set top_skew_limit 0.40
set partition_pin_plan 3.0
set forwarded_window 0.5

# Load both levels at the slow corner
# Insertion and skew are read without derate, which stays in the slack.
read_flat_design [list $corner]
set partitions [read_flat_parasitics [list $corner]]
set sram_master [flat_sram_master]
if {[check_annotation] > 0} { incr failed }
unset_timing_derate

# Rising arrival at a pin, counted from the PLL's output pin
set source_arrival 0.0
proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || abs($value) > 1e6} { error "clock tree: no arrival of $::clock at [get_full_name $pin]" }
  return [expr {$value - $::source_arrival}]
}
set source_arrival [arrival [get_pins $source_pin]]

# Collect every flop and SRAM clock pin of clk_core
set sinks [dict create]
foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}
set sram_pins 0
foreach cell [get_cells -hierarchical -filter "ref_name == $sram_master"] {
  foreach name {clk0 clk1} {
    set pin [get_pins [get_full_name $cell]/$name]
    dict set sinks [get_full_name $pin] $pin
    incr sram_pins
  }
}
if {$sram_pins != 10} { error "clock tree: $sram_pins SRAM clock pins, 10 expected" }

# Group the arrivals by level
set groups [dict create top {}]
foreach partition $partitions {
  dict set groups $partition {}
}
set all {}
dict for {name pin} $sinks {
  set value [arrival $pin]
  lappend all [list $value $name]
  set group top
  foreach partition $partitions {
    if {[string match $partition/* $name]} { set group $partition }
  }
  dict lappend groups $group [list $value $name]
}
puts "clock tree: [dict size $sinks] clock pins of $clock from $source_pin, $sram_pins of them on SRAMs"

# Earliest and latest of a list of arrivals
proc spread {entries} {
  set sorted [lsort -real -index 0 $entries]
  return [list [lindex $sorted 0] [lindex $sorted end]]
}
# Print a check's verdict and count a failure
proc verdict {name ok detail} {
  if {!$ok} { incr ::failed }
  puts [format "%-4s  %s: %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
}

# Check the insertion and the skew across both levels
lassign [spread $all] earliest latest
set insertion [lindex $latest 0]
set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
verdict "insertion" [expr {$insertion <= $insertion_limit}] \
  [format "%.3f ns at %s (limit %.1f ns)" $insertion [lindex $latest 1] $insertion_limit]
verdict "skew across both levels" [expr {$skew <= $skew_limit}] \
  [format "%.3f ns, %.3f ns at %s to %.3f ns at %s (limit %.2f ns)" $skew \
    [lindex $earliest 0] [lindex $earliest 1] [lindex $latest 0] [lindex $latest 1] $skew_limit]
puts [format "FIGURE flat_clock_insertion_ns %.3f" $insertion]
puts [format "FIGURE flat_clock_skew_ns %.3f" $skew]

# Check the skew inside each level
dict for {group entries} $groups {
  if {[llength $entries] == 0} { error "clock tree: no clock pins in $group" }
  lassign [spread $entries] first last
  set group_skew [expr {[lindex $last 0] - [lindex $first 0]}]
  set limit [expr {$group eq "top" ? $top_skew_limit : $partition_skew_limit}]
  verdict "skew in $group" [expr {$group_skew <= $limit}] \
    [format "%.3f ns over %d pins, %.3f to %.3f ns (limit %.2f ns)" $group_skew [llength $entries] \
      [lindex $first 0] [lindex $last 0] $limit]
}

# Check the insertion to each partition's clock pin against the top's share
foreach partition $partitions {
  set value [arrival [get_pins $partition/clk]]
  verdict "insertion to $partition/clk" [expr {$value <= $partition_pin_plan}] \
    [format "%.3f ns (plan %.1f ns)" $value $partition_pin_plan]
}

# Check each forwarded clock against its edge's port registers
set edges {
  clk_out_west {adc_data[*] adc_valid adc_cycle_start} in
  clk_out_east {dac_data[*] dac_valid} out
}
foreach {port data direction} $edges {
  if {$direction eq "in"} {
    set registers [get_fanout -from [get_ports $data] -endpoints_only -only_cells]
  } else {
    set registers [get_fanin -to [get_ports $data] -startpoints_only -only_cells]
  }
  set arrivals {}
  foreach cell $registers {
    set clock_pin [get_pins -quiet -of_objects $cell -filter "is_clock == 1"]
    if {[llength $clock_pin] == 1} { lappend arrivals [arrival $clock_pin] }
  }
  if {[llength $arrivals] == 0} { error "clock tree: no port registers behind $data" }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set edge [arrival [get_ports $port]]
  set offset [expr {$edge - $mean}]
  verdict "forwarded $port" [expr {abs($offset) <= $forwarded_window}] \
    [format "%.3f ns at the pin, %.3f ns mean over %d port registers, %+.3f ns (window %.1f ns)" \
      $edge $mean [llength $arrivals] $offset $forwarded_window]
}

# Write the arrivals, latest first
file mkdir $flat_reports
set report [open $flat_reports/clock_arrivals.txt w]
foreach entry [lsort -real -decreasing -index 0 $all] {
  puts $report [format "%.3f %s" {*}$entry]
}
close $report
puts "arrivals of every clock pin in $flat_reports/clock_arrivals.txt"

puts "flat clock tree: [expr {$failed ? "FAIL" : "PASS"}]"
if {$failed} { exit 1 }
