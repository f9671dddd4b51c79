# Top level congestion after placement

source [file join [file dirname [info script]] load.tcl]
load_stage 3_place

# Route globally, letting congestion stand
# The layer adjustment keeps room for the clock tree and repair still to come.
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
file mkdir $build_dir/reports
set congestion_file $build_dir/reports/congestion.rpt
global_route -allow_congestion -congestion_report_file $congestion_file

# Sum the overflow by direction and by area
set report $build_dir/reports/congestion.txt
set in [open $congestion_file]
set text [read $in]
close $in
set pattern {violation type: (\w+) congestion\s+srcs:[^\n]*\s+comment: capacity:(\d+) usage:(\d+) congestion:(\d+)\s+bbox = \(([-\d.]+), ([-\d.]+)\)}
set total 0
set cells 0
set bins [dict create]
foreach {match direction capacity usage overflow x y} [regexp -all -inline $pattern $text] {
  incr total $overflow
  incr cells
  set key [format "%-10s %5d %5d" $direction [expr {int($x / $congestion_bin) * $congestion_bin}] [expr {int($y / $congestion_bin) * $congestion_bin}]]
  dict incr bins $key $overflow
}
set out [open $report w]
puts $out [format "global route at adjustments %s: %d congested gcell edges, overflow %d tracks" $route_adjustments $cells $total]
puts $out ""
puts $out [format "%-10s %5s %5s %9s" direction x_um y_um overflow]
foreach {key overflow} [lrange [lsort -stride 2 -index 1 -integer -decreasing $bins] 0 39] {
  puts $out [format "%s %9d" $key $overflow]
}
close $out
puts "congestion report: $report"
puts [format "overflow %d tracks on %d gcell edges" $total $cells]
