# Harmonic partition flow settings

# Design and folders
set design blff_harmonic
set build_dir $::env(HARMONIC_BUILD)
set netlist $build_dir/synth/$design.v
set sdc_file $::env(HARMONIC_SDC)

# Kit
set kit_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set tech_lef $kit_dir/techlef/sky130_fd_sc_hd__nom.tlef
set cell_lef $kit_dir/lef/sky130_fd_sc_hd.lef
# The abstract for the top is written with the platform's technology and cell
# LEF, which sign-off reads. The kit's cell LEF gives the antenna diode's pin
# a gate area equal to its diffusion (0.4347 um2), and an abstract written
# with it counted each input's diode as gate: the top's antenna check then
# took those nets for three times their real gate area.
set abstract_tech_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
set abstract_cell_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
set lib_ss $kit_dir/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set lib_ff $kit_dir/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
set lib_by_corner [dict create \
  ss_100C_1v60 $kit_dir/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
  tt_025C_1v80 $kit_dir/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
  ff_n40C_1v95 $kit_dir/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib]
set wire_rc_file $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set site unithd
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tie_cells {sky130_fd_sc_hd__conb_1 HI sky130_fd_sc_hd__conb_1 LO}

# Floorplan
# Core of 882.28 x 293.76 um (1,918 sites, 108 rows), 50% full with the taps (doc/floorplan.rst, Partition).
set core_width 882.28
set core_rows 108
set core_margin_x 4.14
set core_margin_y 5.44
set min_layer met1
set max_layer met4
set tap_distance 14

# Pins by edge, in the partition's own frame
# Each group: edge, start and end as shares of the die width, port patterns. The pins of a group
# are placed in the order of the patterns, bits ascending west to east, so that the same bus
# runs straight into every copy at the top. The configuration, static through a ramp, and the
# scan pins face the gain SRAM, whose channel at the top has rows for repeaters, and leave the
# center channel to the sample, phase, schedule and contribution.
set pin_groups {
  bottom 0.03 0.30 {smp_data[*] smp_valid nco_phase[*]}
  bottom 0.31 0.47 {sched_bp_load sched_advance sched_frac[*] sched_frame sched_restart}
  bottom 0.53 0.56 {rst_n}
  bottom 0.70 0.97 {contrib_data[*] contrib_valid}
  top    0.03 0.20 {cfg_harmonic[*] cfg_enable cfg_lpf_coef[*] test_mode scan_en scan_in[*] scan_out[*]}
  top    0.25 0.75 {sched_bp_data[*]}
}
set clock_pin clk
set pin_ver_layer met2
set pin_hor_layer met3

# Power grid
set power_net VDD
set ground_net VSS
set rail_width 0.48
set strap_layer met4
set strap_width 1.60
set strap_spacing 1.70
set strap_pitch 40.48
set strap_offset 10.0

# Scan
set scan_chains 4
set scan_enable_port scan_en
set scan_in_pattern {scan_in[%d]}
set scan_out_pattern {scan_out[%d]}
set scan_out_buffer sky130_fd_sc_hd__buf_2
# First stages of synchronizers, which must be followed in their chain by their second stage
set sync_first_stage_patterns {*sync*.stage1*}
set scan_band_height 10.88

# Spare cell groups
# Every site of the core lies within the planning radius of a group, which
# leaves 20 um of the partition's 150 um to the groups' own size and to
# cells off the rows. Cells are counted in bins of this size while groups
# are chosen.
set spare_radius 130.0
set spare_bin 10.0
set spare_lattice 1

# Spare clock gates
# The spare flops of the whole core hang below one gate.
set spare_gate_parts {}

# Port buffers
# The outputs drive the top's wires to the summer's landing registers and the scan pins, up to
# 450 um in a channel without rows, so they get a strong buffer.
set output_buffer sky130_fd_sc_hd__buf_8

# Placement
set place_density 0.60
set place_seed 1
set dont_use_cells {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow* sky130_fd_sc_hd__dlclkp*
  sky130_fd_sc_hd__edf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__dfbb* sky130_fd_sc_hd__sdfbb*}

# Repair
set setup_margin 0.0
set max_utilization 70

# Clock tree
set clock_root_cell sky130_fd_sc_hd__clkbuf_16
# Without clkbuf_4 the tree is one level shallower and its insertion 0.27 ns shorter. With it the
# tree draws no less, since a buffer's internal power grows with its drive.
set clock_buffer_cells {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
# Leaves aim at 200 ps at ss_100C_1v60, which reads about 125 ps at tt_025C_1v80 against the
# specification's 150 ps there. Leaves then carry about 30 flops instead of 15, and the tree needs
# 78 buffers instead of 136.
set clock_sink_slew 0.200
# The skew bound leaves 0.05 ns of the partition's 0.25 ns to routing.
set clock_skew_bound 0.20
set hold_margin 0.10
# Setup repair after the tree aims 0.30 ns past the check at ss. It covers the
# 0.27 ns by which the router's extraction timed the partition's paths slower
# than sign-off's, while area changes are judged on the flat run.
set setup_margin_after_tree 0.30

# Routing
# Capacity kept back on each layer for pin access and the detailed router.
set layer_adjustments {met1 0.50 met2 0.40 met3 0.25 met4 0.20}
set diode_cell sky130_fd_sc_hd__diode_2
set antenna_margin 30
set fill_cells {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
set rcx_rules $::env(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules

# Views
set view_corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
set view_dir $build_dir/views
