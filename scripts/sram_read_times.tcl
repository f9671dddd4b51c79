# SRAM read paths across both levels

source [file join [file dirname [info script]] flat_design.tcl]

set setup_corner ss_100C_1v60
set sram_derate 1.10
set out_file $flat_reports/sram_read_$flat_mode.tsv

# Load both levels flat at the setup corner
read_flat_design $setup_corner
read_flat_parasitics $setup_corner
if {[check_annotation] > 0} { error "SRAM read: parasitics missing" }
set sram_master [flat_sram_master]

# Find the SRAMs
set srams [lsort [lmap cell [get_cells -hierarchical -filter "ref_name == $sram_master"] {get_full_name $cell}]]
if {[llength $srams] != 5} { error "SRAM read: [llength $srams] SRAMs, 5 expected" }

# Units that an endpoint belongs to
proc unit_of {pin} {
  set name [get_full_name $pin]
  regsub {[./][^./]*$} $name {} name
  return [lindex [split $name ./] 0]
}

# Time one read port: its endpoints, its worst path and the read time that path allows
# The launch is the SRAM clock's falling edge, and the delay of the SRAM's
# own arc is taken from the report's line at its read data pin, derated as
# the constraints derate the SRAM's typical view.
proc time_read_port {sram port} {
  global setup_corner sram_derate
  set pins [get_pins -quiet $sram/dout${port}\[*\]]
  if {![llength $pins]} { error "SRAM read: $sram has no dout$port pins" }
  set paths [find_timing_paths -from $pins -path_delay max -corner $setup_corner \
    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {![llength $paths]} { error "SRAM read: no timed path from $sram/dout$port" }
  set units [dict create]
  foreach path $paths {
    dict incr units [unit_of [get_property $path endpoint]]
  }
  set launching 0
  foreach pin $pins {
    if {[llength [find_timing_paths -from $pin -path_delay max -corner $setup_corner]]} { incr launching }
  }
  set worst [lindex $paths 0]
  foreach path $paths {
    if {[get_property $path slack] < [get_property $worst slack]} { set worst $path }
  }
  set slack [get_property $worst slack]
  set start_pin [get_full_name [get_property $worst startpoint]]
  set end_pin [get_full_name [get_property $worst endpoint]]

  # Read the clock edge, the clock pin's arrival and the read data delay off the worst path
  with_output_to_variable text {
    report_checks -from [get_pins $start_pin] -to [get_pins $end_pin] -path_delay max -corner $setup_corner \
      -format full_clock_expanded -digits 4
  }
  set launch_edge ""
  set clock_arrival ""
  set read_delay ""
  foreach line [split $text \n] {
    if {$launch_edge eq "" && [regexp {clock clk_core \((rise|fall) edge\)} $line -> edge]} {
      set launch_edge $edge
    }
    if {[regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+[v^]\s+(\S+)\s+\(} $line -> delay time pin]} {
      if {$pin eq "$sram/clk$port"} { set clock_arrival $time }
      if {$pin eq $start_pin} { set read_delay $delay }
    }
  }
  if {$launch_edge ne "fall"} { error "SRAM read: $start_pin is launched on the [expr {$launch_edge eq "" ? "unknown" : $launch_edge}] edge, where the view gives the falling edge" }
  if {$clock_arrival eq "" || $read_delay eq ""} {
    error "SRAM read: no line of $sram/clk$port or $start_pin in the report of the path to $end_pin"
  }
  set latest [expr {$read_delay + $slack}]
  return [dict create sram $sram port $port pins [llength $pins] launching $launching \
    endpoints [llength $paths] units $units worst_endpoint $end_pin slack $slack clock_arrival $clock_arrival \
    read_delay $read_delay latest $latest latest_view [expr {$latest / $sram_derate}]]
}

# Time every read port
file mkdir [file dirname $out_file]
set file [open $out_file.new w]
puts $file [join {mode sram port data_pins pins_with_path endpoints units worst_endpoint slack_ns clock_pin_ns read_delay_ns latest_read_ns latest_read_view_ns} \t]
foreach sram $srams {
  foreach port {0 1} {
    set row [time_read_port $sram $port]
    set units [join [lmap {unit count} [dict get $row units] {set unit "$unit:$count"}] " "]
    puts $file [join [list $flat_mode $sram $port [dict get $row pins] [dict get $row launching] [dict get $row endpoints] \
      $units [dict get $row worst_endpoint] [format %.3f [dict get $row slack]] [format %.3f [dict get $row clock_arrival]] \
      [format %.3f [dict get $row read_delay]] [format %.3f [dict get $row latest]] [format %.3f [dict get $row latest_view]]] \t]
    puts [format "%-10s %-22s dout%s  %3d endpoints in %-28s worst %+.3f ns  read %.3f ns  latest %.3f ns (view %.3f ns)" \
      $flat_mode $sram $port [dict get $row endpoints] $units [dict get $row slack] [dict get $row read_delay] \
      [dict get $row latest] [dict get $row latest_view]]
  }
}
close $file
file rename -force $out_file.new $out_file
puts "SRAM read paths of $flat_mode written to $out_file"
puts "SRAM read paths of $flat_mode: PASS"
