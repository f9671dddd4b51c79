# Flat timing across the partition boundary, by port group

source scripts/flat_design.tcl

set corners {ss_100C_1v60 ff_n40C_1v95}
set checks {
  setup max ss_100C_1v60
  hold  min ss_100C_1v60
  hold  min ff_n40C_1v95
}
set partition_pattern u_harm*
set report_file $flat_reports/boundary_$flat_mode.rpt

# Load both levels at both corners
read_flat_design $corners
read_flat_parasitics $corners
if {[check_annotation] > 0} { error "boundary timing: loaded drivers without parasitics" }

# Group the partition's pins by port name, the clock and supplies left out
set partitions [lsort [lmap cell [get_cells -filter "ref_name == $partition_master"] {get_full_name $cell}]]
set first_partition [lindex $partitions 0]
set groups [dict create]
foreach pin [get_pins $first_partition/*] {
  set name [get_property $pin name]
  set port [regsub {\[\d+\]$} $name {}]
  if {$port in {clk VDD VSS}} continue
  set pattern [expr {$port eq $name ? $port : "$port\[*\]"}]
  dict set groups $port [list [get_property $pin direction] $pattern]
}
if {[dict size $groups] == 0} { error "boundary timing: no pins on $first_partition" }

# Report the worst path through each group's pins on all four copies
file mkdir $flat_reports
set file [open $report_file w]
puts $file "boundary timing of $partition_master in mode $flat_mode"
foreach port [lsort [dict keys $groups]] {
  lassign [dict get $groups $port] direction pattern
  set pins [get_pins $partition_pattern/$pattern]
  puts $file "group $port $direction [llength $pins]"
  foreach {kind delay corner} $checks {
    puts $file "check $kind $corner"
    with_output_to_variable paths [list report_checks -through $pins -path_delay $delay -corner $corner \
      -group_path_count 1 -endpoint_path_count 1 -format full_clock_expanded -digits 3]
    puts $file $paths
  }
  puts "boundary $flat_mode: $port, [llength $pins] pins"
}
puts $file "boundary timing done: [dict size $groups] groups"
close $file
puts "boundary timing $flat_mode: [dict size $groups] groups in $report_file"
