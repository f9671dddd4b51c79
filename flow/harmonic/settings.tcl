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
set lib_ss $kit_dir/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set lib_by_corner [dict create \
  ss_100C_1v60 $kit_dir/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
  tt_025C_1v80 $kit_dir/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
  ff_n40C_1v95 $kit_dir/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib]
set wire_rc_file $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set site unithd
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tie_cells {sky130_fd_sc_hd__conb_1 HI sky130_fd_sc_hd__conb_1 LO}

# Floorplan
# Core of 1,161.04 x 214.88 um (79 rows), 50% full with the taps (doc/floorplan.rst, Partition).
set core_width 1161.04
set core_rows 79
set core_margin_x 4.14
set core_margin_y 5.44
set min_layer met1
set max_layer met4
set tap_distance 14

# Pins by edge, in the partition's own frame
# Each group: edge, start and end as shares of the die width, port patterns.
set pin_groups {
  bottom 0.03 0.30 {smp_data[*] smp_valid nco_phase[*]}
  bottom 0.31 0.47 {cfg_harmonic[*] cfg_enable cfg_lpf_coef[*] sched_bp_load sched_advance sched_frac[*] sched_frame sched_restart}
  bottom 0.53 0.62 {rst_n test_mode scan_en scan_in[*] scan_out[*]}
  bottom 0.70 0.97 {contrib_data[*] contrib_valid}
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

# Placement
set place_density 0.60
set place_seed 1
set dont_use_cells {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow* sky130_fd_sc_hd__dlclkp*
  sky130_fd_sc_hd__edf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__dfbb* sky130_fd_sc_hd__sdfbb*}

# Repair
set setup_margin 0.0
set max_utilization 70

# Views
set view_corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
set view_dir $build_dir/views
