# Harmonic partition repair and detailed placement

source [file join [file dirname [info script]] load.tcl]
load_stage 5_stitch

# Place again with the chains stitched, from the first placement
global_placement -timing_driven -density $place_density -skip_io -incremental -random_seed $place_seed

# Buffer every data port, so that the top meets one small cell at each input and a strong one at each output
buffer_ports -inputs
buffer_ports -outputs -buffer_cell $output_buffer

# Keep the output buffers at their size
# Timing repair sized them down to clkbuf_1 for the 20 fF of the constraints,
# which then drove the top's wires at up to 2.1 ns of slew.
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set_dont_touch [get_cells [[$iterm getInst] getName]]
    }
  }
}

# Repair slew, capacitance, fanout and long wires, scan_en's tree among them
estimate_parasitics -placement
repair_design -max_utilization $max_utilization

# Tie constants with cells of their own
repair_tie_fanout -separation 2 [lindex $tie_cells 0]/[lindex $tie_cells 1]
repair_tie_fanout -separation 2 [lindex $tie_cells 2]/[lindex $tie_cells 3]

# Legalize, then repair setup on the legal placement
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 6_place
