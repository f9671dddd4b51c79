# Top level ECO route and slew repair at both corners

source [file join [file dirname [info script]] load.tcl]
read_abstracts
load_stage_corners 6_eco_hold

set report_dir $build_dir/reports
file mkdir $report_dir

# Route the top with the hold ECO's cells
route_top

# Time the routed wires at both corners
proc read_extraction {tag} {
  global rcx_rules_by_corner report_dir
  foreach {name corner} {slow ss_100C_1v60 fast ff_n40C_1v95} {
    extract_parasitics -ext_model_file [dict get $rcx_rules_by_corner $corner]
    write_spef $report_dir/eco_${tag}_$name.spef
  }
  foreach name {slow fast} {
    read_spef -corner $name $report_dir/eco_${tag}_$name.spef
  }
}
read_extraction routed

# Repair slew and capacitance at both corners and route the changes
# The fast corner alone gave the hold cells no slew check at ss_100C_1v60,
# and delay cells that hold repair put on long nets at global route reached
# 0.68 ns there once routed.
report_check_types -max_slew -max_capacitance -violators
keep_npc_cells
repair_design_all
detailed_placement
check_placement -verbose
route_top
set antennas [check_antennas -report_file $report_dir/antenna_eco.rpt]
puts "antenna violations after the ECO: $antennas"
detailed_route -check_only -output_drc $report_dir/eco_check.rpt

# Report slew, setup and hold on the new wires
read_extraction final
report_check_types -max_slew -max_capacitance -violators

# Repair again on the routed wires until no slew, capacitance or setup miss is left
# The repair above sizes its new buffers on estimated wires. One of them,
# load_slew17709 onto the scan data pin of u_accum.product_low[31], reached
# 0.55 ns at ss_100C_1v60 once routed, over the 0.5 ns limit.
# It also sizes them without regard to timing. On the derivative it strung
# clkbuf_1 and buf_1 cells along the register port's read select, which runs
# the west region's length twice, and u_regs.core_rdata[25] missed its 10 ns
# bound by 0.37 ns at ss_100C_1v60 (run pll_halo), so setup is repaired on the
# routed wires as well.
set repair_rounds 3
set round 0
while {1} {
  set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  set setup_slack [worst_slack -max -corner slow]
  if {$misses == 0 && $setup_slack >= 0} break
  incr round
  puts [format "misses on routed wires before round %d: %d of slew and capacitance, setup %.3f ns at slow" $round $misses $setup_slack]
  if {$misses > 0} {
    report_check_types -max_slew -max_capacitance -violators
  }
  if {$setup_slack < 0} {
    report_checks -path_delay max -corner slow -group_path_count 3 -format end
  }
  if {$round > $repair_rounds} {
    error [format "%d slew or capacitance misses and setup at %.3f ns left after %d repairs on routed wires" $misses $setup_slack $repair_rounds]
  }
  # Setup is repaired after the slew repair in every round, since the slew
  # repair's buffers lengthen the paths that they split.
  keep_npc_cells
  if {$misses > 0} {
    repair_design_all
  }
  if {$misses > 0 || $setup_slack < 0} {
    repair_timing -setup -setup_margin $routed_setup_margin -max_utilization $max_utilization
  }
  detailed_placement
  check_placement -verbose
  route_top
  set antennas [check_antennas -report_file $report_dir/antenna_eco.rpt]
  puts "antenna violations after repair round $round: $antennas"
  read_extraction final
}
puts "slew, capacitance and setup misses on routed wires: 0 after $round repair rounds"
report_worst_slack -max
report_worst_slack -min
save_stage 6_eco
