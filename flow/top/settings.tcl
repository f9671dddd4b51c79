# Top level flow settings

# Design and folders
set level blff_top
set design blff_top
set build_dir $::env(TOP_BUILD)
set netlist $build_dir/synth/$design.v
set sdc_file $::env(TOP_SDC)

# Kit
# The platform's technology and cell LEF are the ones sign-off reads. With
# the kit's cell LEF, the antenna check passed 25 of the 29 nets that
# sign-off's check failed.
set kit_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set lib_by_corner [dict create \
  ss_100C_1v60 $kit_dir/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
  tt_025C_1v80 $kit_dir/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
  ff_n40C_1v95 $kit_dir/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib]
set wire_rc_file $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set site unithd
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14

# Macros
# The SRAM view is a run-time copy without its 0.04 ns pin slew limit, which
# no cell meets; the constraints hold those pins to their own limit.
# The SRAM abstract is a run-time copy with a gate area on each input pin,
# which the kit's states nowhere, so that the antenna check sees the nets.
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set sram_lef $build_dir/kit/$sram_master.lef
set sram_lib $build_dir/kit/${sram_master}_TT_1p8V_25C.lib
set pll_master blff_pll
set pll_lef views/pll/blff_pll.lef
set pll_lib_pattern views/pll/blff_pll_%s.lib
set partition_master blff_harmonic
set partition_lef $::env(TOP_PARTITION_VIEWS)/blff_harmonic.lef
set partition_lib_pattern $::env(TOP_PARTITION_VIEWS)/blff_harmonic_%s.lib
set corner ss_100C_1v60

# Floorplan (doc/floorplan.rst, Top)
set west_region 380.0
set east_region 125.0
# Share of the SRAM row's spare width that lies west of the partitions.
# Shifted west (0.17), the SRAM channels crowded at their west ends.
set partition_west_share 0.5
# Share of the partitions' spare width that lies west of the SRAM rows, where
# the partitions are the wider
set sram_west_share 0.5
set edge_strip 50.0
set sram_channel 54.0
set center_channel_rows 9
set center_channel_sites 54
set sram_gap 60.0
set core_margin_sites 22
set core_margin_rows 4

# SRAM port-0 edges 0.8 um above a multiple of 6.9 um, where the router reaches the pins
# The north SRAMs face their port-0 edge north and the south ones south. With
# rows in front of a south SRAM's port-0 edge off that grid, the router left
# met3 and met4 spacing faults at its pins (run top_read_data_bands).
set sram_grid 6.9
set sram_grid_offset 0.8

# PLL in the north-west corner, on the met5 track grid
set pll_instance u_pll
set pll_halo 20.0
set pll_track_pitch 3.4
set pll_halo_layers {met1 met2 met3 met4}
# The clock mux stands this far outside the halo: at 2 um its met1 met the halo's blockage.
set clock_mux_clearance 4.0
set pll_row_clearance 2.0

# Instances by name
set partition_instances {u_harm0 u_harm1 u_harm2 u_harm3}
set sram_rows {
  north {u_sram_gain0 u_sram_freq u_sram_gain1}
  south {u_sram_gain2 {} u_sram_gain3}
}

# Port-0 stations in the edge strips
# Each station's registers sit in rows in front of its SRAM's port-0 pins,
# which span the SRAM's width from its west edge to the last dout0 pin; the
# rest of port 0 (addr0, csb0, web0, clk0) is on the SRAM's west side. The rest of each strip lies under a
# soft blockage, so that only repair's buffers of the ring bus go there. One
# row next to the SRAM stays clear for the router's access to the pins.
set port0_stations {
  u_station_gain0 u_sram_gain0
  u_station_freq  u_sram_freq
  u_station_gain1 u_sram_gain1
  u_station_gain2 u_sram_gain2
  u_station_gain3 u_sram_gain3
}
set station_pin_clearance 10.0
set station_span_step 5.0
set station_clear_rows 1

# Routing layers
set min_layer met1
set max_layer met5
set min_clock_layer met3
set pin_ver_layer met2
set pin_hor_layer met3

# Pins by edge
# Each group: edge, start and end as shares of the edge's span, port patterns.
# North pins span the west region east of the PLL halo, south pins the west
# region, west and east pins the die's height.
set pin_groups {
  top    0.00 0.06 {pll_ref_clk core_rst_n reg_clk reg_rst_n}
  top    0.06 0.30 {reg_req reg_we reg_addr[*] reg_ack}
  top    0.30 1.00 {reg_wdata[*] reg_rdata[*]}
  left   0.44 0.56 {adc_data[*] adc_valid adc_cycle_start clk_out_west}
  right  0.44 0.56 {dac_data[*] dac_valid clk_out_east}
  bottom 0.05 0.95 {test_clk test_mode scan_en scan_in[*] scan_out[*]}
}
set pin_span_margin 5.0

# Power grid
set power_net VDD
set ground_net VSS
set pll_power_net VDD_PLL
set pll_ground_net VSS_PLL
set sram_power_pin vccd1
set sram_ground_pin vssd1
set rail_width 0.48
set met4_width 1.60
set met4_pitch 54.28
set met4_spacing 25.54
set met4_offset 13.57
set met5_width 3.20
set met5_pitch 54.40
set met5_spacing 8.00
set met5_offset 13.60
set supply_pin_length 10.0
set pll_feed_width 20.0
# Depth of the band south of the PLL halo kept free of met5 straps as far east
# as the halo, for the PLL's south pins
set pll_access_clearance 15.0

# Placement
# The environment may set other values, to show that a result holds on other placements
set place_density [expr {[info exists ::env(TOP_PLACE_DENSITY)] ? $::env(TOP_PLACE_DENSITY) : 0.40}]
set place_seed [expr {[info exists ::env(TOP_PLACE_SEED)] ? $::env(TOP_PLACE_SEED) : 1}]
set dont_use_cells {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow* sky130_fd_sc_hd__dlclkp*
  sky130_fd_sc_hd__edf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__dfbb* sky130_fd_sc_hd__sdfbb*}

# ADC input registers, set beside their pins after global placement
set port_register_pattern {adc_*_q*}
set port_register_inset 20.0

# Regions of the top's own registers, by instance name
# Each: name, side, bottom and top as shares of the die height, patterns.
# A register joins the first region that names it. The broadcast registers
# (sample, phase, schedule and configuration) sit in the spare width west of
# the partitions at the center channel's west end, and the summer's landing
# registers of u_harm1 and u_harm3 in the spare width east of them at its
# east end. The register port has no region: a region keeps every other
# cell off its sites, and the port buffers of its 80 pins on the north edge
# were then legalized into one row of the edge strip. The accumulator
# sits between the center channel and the north SRAM channel, along which
# the frequency SRAM sends its breakpoints. The sequencer and input registers
# sit at the height of the center channel, and the output registers face
# them on the east.
set region_groups {
  broadcast   west_spare 0.42 0.58 {smp_* u_accum.nco_phase* u_seq.sched_* u_seq.cfg_*}
  landing     east_spare 0.42 0.58 {u_summer.landed_*}
  accumulator west       0.45 0.72 {u_accum.*}
  core        west       0.35 0.65 {u_seq.* adc_*_q* u_core_reset*}
  summer      east       0.40 0.60 {u_summer.*}
}

# Spare cell groups
# Every register and gate of the top lies within the planning radius of a
# group, which leaves 15 um of the top's 250 um for legalization and repair.
# Groups also stand beside each port-0 station, in each landing region and
# at most one channel step apart along both SRAM channels. Cells are counted
# in bins of this size while groups are chosen.
set spare_radius 235.0
set spare_channel_step 450.0
set spare_bin 10.0
set spare_lattice 0

# Spare clock gates
# The spare flops of a region hang below a gate for each clock. The edge
# strips, the east region and the north SRAM channel are split along their
# length, so that no gated branch comes after the function's latest. The
# north strip's one gate and the north channel's drove trees across 1.9 and
# 1.5 mm of wire, whose flops came 0.09 ns after every other sink on the
# kit's extraction.
set spare_gate_parts {south_strip 3 east 2 north_strip 3 north_channel 3}

# Scan
# Chains by clock domain, at ports 16 to 19: three chains of clk_core flops,
# split west to east, and one of clk_reg flops.
set scan_enable_port scan_en
set scan_chains 4
set scan_chains_by_domain {core 3 reg 1}
set scan_clock_muxes {core u_core_clock_mux* reg u_reg_clock_mux*}
set scan_first_port 16
set scan_in_pattern {scan_in[%d]}
set scan_out_pattern {scan_out[%d]}
set scan_out_buffer sky130_fd_sc_hd__buf_2
set sync_first_stage_patterns {*sync*.stage1*}
set scan_band_height 10.88

# Landing registers of the west partitions, in the SRAM channels at the middle channel
set landing_partitions {u_harm0 north u_harm2 south}
set landing_width 120.0
# Depth of the bay between the south SRAMs that the south landing region takes
set landing_bay_depth 80.0

# Partition inputs, fed by buffers at the center channel's ends or in the landing regions
# Each: partition, pin patterns, end. The first match counts. The configuration
# and scan pins face the SRAM channels, whose rows let repair repeat those
# nets, so they get no feed of their own. Fed from the west end, the sample and phase of
# u_harm1 and u_harm3 ran over 1 mm of the center channel and missed the slew
# limit (run top_routed). Their pins lie next to the middle channel, which
# they enter from its ends: the phase from the south and the sample from the
# north, since each half already carries 19 contribution nets.
set broadcast_feeds {
  u_harm* {cfg_* test_mode scan_en scan_in*} none
  u_harm0 * west
  u_harm2 * west
  u_harm1 {smp_*} middle_north
  u_harm3 {smp_*} middle_north
  u_harm1 {nco_phase*} middle_south
  u_harm3 {nco_phase*} middle_south
  u_harm1 * east
  u_harm3 * east
}
set broadcast_buffer sky130_fd_sc_hd__buf_16
set broadcast_buffer_setback 15.0

# Repeaters of the east-end feeds along the south SRAM channel, at most this far apart
set feed_repeater sky130_fd_sc_hd__buf_8
set feed_repeater_step 450.0

# Lines of the core reset to the units outside the west region
# Each line: name, then unit and region in the order that the line reaches
# them. The north line serves the north stations along the north edge strip,
# the south line the south stations and, up the east region, the summer.
set core_reset_stage u_core_reset_sync.stage2
set reset_feed_start_region core_region
set reset_feed_setback 30.0
set reset_feeds {
  north {u_station_gain0 u_station_gain0_region u_station_freq u_station_freq_region u_station_gain1 u_station_gain1_region}
  south {u_station_gain2 u_station_gain2_region u_station_gain3 u_station_gain3_region u_summer summer_region}
}

# Repair
set max_utilization 70
# Ports that case analysis holds in the layout's sessions (func), and their values
set static_case_ports {test_mode 0}
# Slew and capacitance kept in hand by repair: sign-off's slow extraction read
# 1,073 pins over the slew limit where the flow's estimate read 263.
set slew_margin 40
set cap_margin 20
set setup_margin 0.0
set tie_cell sky130_fd_sc_hd__conb_1
set tie_high_pin HI
set tie_low_pin LO

# Clock tree
# The skew bound leaves 0.05 ns of the top's 0.25 ns to routing.
set clock_root_cell sky130_fd_sc_hd__clkbuf_16
set clock_buffer_cells {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_skew_bound 0.20
# Distance of the trunk's west column from the outer west edge of the SRAM
# rows and the partitions
set trunk_column_setback 12.0
# Setup slack that a clock gate's enable keeps once the pads of its branch
# stand behind the gate, which moves the gate's own clock earlier
set gate_pad_reserve 1.5
# Spare clock gates, which get a feed of their own on the trunk
set spare_gate_pattern spare_gate_*
set core_clock_mux u_core_clock_mux*
set clock_tap_cell sky130_fd_sc_hd__clkbuf_8
set clock_feed_cell sky130_fd_sc_hd__clkbuf_8
set reg_clock_mux u_reg_clock_mux*
# Most delay cells in the register clock's delay line
set clock_delay_limit 16
set clock_ports {reg_clk pll_ref_clk test_clk}
# Forwarded clocks and the port registers of their edge
set forwarded_clocks {
  clk_out_west adc_*_q*
  clk_out_east u_summer.dac_*
}
# Clock balance on the routed top, with sign-off's extraction of it
# The pads take every delay cell of the kit and the three smallest clock
# buffers, for steps of 0.01 to 0.05 ns where the tree stage's four pad cells
# step by 0.15 ns or more. A tap may drive flops, so it keeps the leaves'
# slew aim; a pad drives a tap, a gate or a tree's first buffer.
set clock_balance_spef $build_dir/clock_balance/blff_top_max.spef
set clock_balance_rounds 4
set clock_balance_pads {
  sky130_fd_sc_hd__clkdlybuf4s50_2 sky130_fd_sc_hd__clkdlybuf4s50_1
  sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s25_1
  sky130_fd_sc_hd__clkdlybuf4s18_2 sky130_fd_sc_hd__clkdlybuf4s18_1
  sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkdlybuf4s15_1
  sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4
}
set clock_balance_taps {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2}
set clock_balance_pad_slew 0.30
set clock_balance_tap_slew 0.19
# A cell whose loads see more slew than this at the slow corner, on the
# routed wires, takes a master that brings them under it before the trim. It
# stands 0.05 ns below the 0.5 ns limit, which the later reroutes may eat into.
set clock_balance_slew_ceiling 0.45
# Repair buffers of placement that the stage removes before its own repair
set repair_buffer_patterns {rebuffer* load_slew* max_cap* wire*}
set setup_margin_after_tree 0.10
# Setup slack that a flop taken back to its smallest size keeps at its output
set flop_size_reserve 1.0
# Sign-off's extraction read 0.07 ns less hold at ff_n40C_1v95 than the flow's with a margin of 0.10.
set hold_margin 0.20

# Global route
# The capacity held back on each layer keeps room for pin access and for the
# clock tree still to come. The top's rows are about a tenth full and its
# channels and edge strips carry no cells, so a tenth is held back on met1 to
# met4. Met5 carries no pins and no cells, and its straps are blocked
# already, so it is given whole.
set route_adjustments {met1 0.1 met2 0.1 met3 0.1 met4 0.1 met5 0.0}
set congestion_bin 100

# Hold ECO on the routed top, at the corner that binds hold
set eco_corner ff_n40C_1v95
set eco_hold_margin 0.05
# Setup kept in hand where the ECO route repairs setup on routed wires
set routed_setup_margin 0.05

# Hold repair of the capture cycle, with func's bounds loaded (doc/floorplan.rst, Capture cycle)
# In capture the test clock reaches the clk_core flops 0.3 to 0.4 ns after the
# clk_reg flops, so the register port's crossings into clk_core miss hold by
# up to 0.14 ns (sign-off of release 1.2's layout in scan_capture). Sign-off's
# extraction read 0.024 ns less hold there than the global route's estimate;
# func hold at the fast corner stands at 0.17 ns, above this margin, so the
# global route's repair pads only the capture ends.
set capture_hold_margin 0.10
# On the routed top the flow's sessions read capture's port hold up to 0.15 ns
# below sign-off's (reg_rdata[1]: 0.045 ns against 0.198 ns at ff_n40C_1v95),
# and a margin of 0.05 ns there padded 195 port and register paths that
# sign-off finds met. The routed repair takes only what misses are left, at no
# margin; the router's own option for that stands in its hook for the stage.
set capture_eco_margin 0.0
# Crossing paths within this capture hold slack go into the stage's report
set capture_report_slack 0.30
# Paths of the two domains: registers by their func clock
set capture_domains {clk_reg clk_core}

# Antennas and fill
set diode_cell sky130_fd_sc_hd__diode_2
set antenna_margin 50
set antenna_rounds 4
set fill_cells {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
# Extraction rules of the kit by corner, as sign-off takes them
set rcx_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set rcx_rules_by_corner [dict create \
  ss_100C_1v60 $rcx_dir/rules.openrcx.sky130A.max.calibre \
  tt_025C_1v80 $rcx_dir/rules.openrcx.sky130A.nom.calibre \
  ff_n40C_1v95 $rcx_dir/rules.openrcx.sky130A.min.calibre]
