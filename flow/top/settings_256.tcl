# Derivative top level flow settings

# Start from release 1.8's settings
source [file join [file dirname [info script]] settings.tcl]
set level blff_top_256

# Macros
set sram_master sky130_sram_1kbyte_1rw1r_32x256_8
set sram_lef $build_dir/kit/$sram_master.lef
set sram_lib $build_dir/kit/${sram_master}_TT_1p8V_25C.lib

# Floorplan (doc/floorplan.rst, Derivative with 256-word schedules)
# The two partitions and the middle channel are wider than the north SRAM
# row, so they set the span. The west region carries every wire that runs
# the die's height west of the partitions, so it takes 15 um of the east
# region's width. The SRAM rows stand east of the span's middle, so that the
# register port keeps about 177 um beside the PLL halo (blff_top: 160 um).
set west_region 200.0
set east_region 110.0
set sram_west_share 0.8

# Regions of the top's own registers, by instance name
# The partitions leave no spare width beside them, so the broadcast
# registers take the east part of the west region at the center channel's
# west end, and the landing registers of u_harm1 and u_harm3 the west half
# of the east region at its east end. The accumulator stands above them,
# where its products' logic finds rows beside it and under the PLL halo,
# and the core region below. Regions do not overlap, since the legalizer
# gives sites where two regions overlap to one of them alone. The column
# along the partitions' west edge above and below the broadcast region is
# left to the wires that run the west region's length.
set region_groups {
  broadcast   {west 0.7 1.0} 0.42 0.58 {smp_* u_accum.nco_phase* u_seq.sched_* u_seq.cfg_*}
  landing     {east 0.0 0.5} 0.42 0.58 {u_summer.landed_*}
  accumulator {west 0.0 0.7} 0.58 0.72 {u_accum.*}
  core        {west 0.0 0.6} 0.30 0.58 {u_seq.* adc_*_q* u_core_reset*}
  summer      {east 0.5 1.0} 0.40 0.60 {u_summer.*}
}

# Hold target of the register port's outputs in the capture ECO, against the
# top's own reference
# Flat timing counts the capture outputs' budget from the mean clock arrival
# over both levels' flops, which the partitions' flops set 0.28 ns after the
# top's own reference at ff_n40C_1v95, and it read 0.15 ns less hold on
# these outputs than the top's session (reg_rdata[30]: +0.14 ns at the top,
# -0.007 ns flat on the router's extraction, run release_1_11).
set capture_output_hold 0.20
set capture_output_hold_ports {reg_ack reg_rdata[*]}
