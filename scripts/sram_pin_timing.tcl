# SRAM pin timing of the routed top

# Read the filled top with the final parasitics of both corners
source flow/top/load.tcl
read_abstracts
set ::env(BLFF_FLOW) 0
load_stage_corners 7_fill
foreach {name spef} [list slow $build_dir/final/$design.spef fast $build_dir/final/${design}_fast.spef] {
  if {![file readable $spef]} { error "SRAM pins: no $spef" }
  read_spef -corner $name $spef
}

# Report the worst slack into each group of pins and out of the read data
# Setup is read at the slow corner and hold at the fast one.
set groups {
  csb  {*/csb0 */csb1}
  web  {*/web0}
  addr {*/addr0[*] */addr1[*]}
  din  {*/din0[*]}
  gate {u_sram_*_gate.u_cell/GATE}
}
set lines {}
dict for {group patterns} $groups {
  set pins {}
  foreach pattern $patterns {
    lappend pins {*}[get_pins -quiet -hierarchical $pattern]
  }
  if {![llength $pins]} { error "SRAM pins: no pins of $group" }
  set setup [get_property [lindex [find_timing_paths -to $pins -path_delay max -corner slow] 0] slack]
  set hold [get_property [lindex [find_timing_paths -to $pins -path_delay min -corner fast] 0] slack]
  lappend lines [format "%-10s %4d pins  setup ss %+.3f ns  hold ff %+.3f ns" $group [llength $pins] $setup $hold]
}
set outputs [get_pins -quiet -hierarchical {*/dout0[*] */dout1[*]}]
if {![llength $outputs]} { error "SRAM pins: no read data pins" }
set setup [get_property [lindex [find_timing_paths -from $outputs -path_delay max -corner slow] 0] slack]
set hold [get_property [lindex [find_timing_paths -from $outputs -path_delay min -corner fast] 0] slack]
lappend lines [format "%-10s %4d pins  setup ss %+.3f ns  hold ff %+.3f ns" dout [llength $outputs] $setup $hold]

# Report the clock pins' arrival at the slow corner, without derate
unset_timing_derate
foreach pin [get_pins -hierarchical {*/clk0 */clk1}] {
  lappend lines [format "%-36s arrival %.3f ns  slew %.3f ns" [get_full_name $pin] \
    [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]]
}
puts [join $lines \n]
