# Haapsalu-BLFF top constraints

# mode from MODE, func when unset
# func: clk_core from the PLL at 75 MHz and clk_reg from reg_clk.
# func_fast: the same at the 100 MHz grade, the PLL's feedback divider at 4.
# scan_shift and scan_capture: clk_scan on test_clk through both clock muxes,
# scan_en high while shifting and low in the capture cycle.
set sdc_mode func
if {[info exists ::MODE]} {
    set sdc_mode $::MODE
} elseif {[info exists ::env(MODE)]} {
    set sdc_mode $::env(MODE)
}
if {$sdc_mode ni {func func_fast scan_shift scan_capture}} {
    error "blff_top.sdc: unknown mode $sdc_mode"
}

set functional [expr {$sdc_mode in {func func_fast}}]
set core_period [expr {$sdc_mode eq "func_fast" ? 10.0 : 13.333}]

# bound on the core reset and the lock
# At 10 ns the bound is 7.5 ns, so that the release reaches the west region
# and every partition's synchronizer within one period of one another.
set core_reset_bound [expr {$sdc_mode eq "func_fast" ? 7.5 : 10.0}]

if {$functional} {

    # core clock on the PLL output
    # The PLL is a black box, so clk_core starts at its output pin and the
    # insertion delay is counted from there.
    create_clock -name clk_core -period $core_period [get_pins u_pll/clk_out]

    # register port clock and PLL reference
    create_clock -name clk_reg -period 40.0 [get_ports reg_clk]
    create_clock -name clk_ref -period 40.0 [get_ports pll_ref_clk]

    # Stop clk_ref at the PLL output: the Liberty arc from ref_clk to clk_out
    # would otherwise carry clk_ref into every core register beside clk_core,
    # while the locked PLL output is its own clock.
    set_sense -type clock -stop_propagation -clocks [get_clocks clk_ref] [get_pins u_pll/clk_out]

    # converter clocks, forwarded from the core tree
    create_generated_clock -name clk_out_west -source [get_pins u_pll/clk_out] -master_clock clk_core -divide_by 1 [get_ports clk_out_west]
    create_generated_clock -name clk_out_east -source [get_pins u_pll/clk_out] -master_clock clk_core -divide_by 1 [get_ports clk_out_east]

    # select the functional clocks
    # Both clock muxes pass the PLL output and reg_clk.
    set_case_analysis 0 [get_ports test_mode]

    # keep scan off in functional operation
    # The layout flow sets BLFF_FLOW to leave scan_en free, so that the shift
    # paths get hold repair too.
    if {![info exists ::env(BLFF_FLOW)] || !$::env(BLFF_FLOW)} {
        set_case_analysis 0 [get_ports scan_en]
    }

} else {

    # test clock on test_clk through both clock muxes
    # In shift and in the capture cycle alike it clocks the clk_core and the
    # clk_reg flops, so the paths between the two domains are timed on one
    # clock in capture; the PLL output is deselected and stays untimed.
    create_clock -name clk_scan -period 50.0 [get_ports test_clk]
    create_generated_clock -name clk_out_west -source [get_ports test_clk] -master_clock clk_scan -divide_by 1 [get_ports clk_out_west]
    create_generated_clock -name clk_out_east -source [get_ports test_clk] -master_clock clk_scan -divide_by 1 [get_ports clk_out_east]

    # select the test clock
    # test_mode also bypasses every reset synchronizer and masks the lock term.
    set_case_analysis 1 [get_ports test_mode]

    if {$sdc_mode eq "scan_shift"} {
        # hold scan_en high while shifting, so every flop takes its scan input
        set_case_analysis 1 [get_ports scan_en]
    } else {
        # hold scan_en low in the capture cycle, so every flop takes its functional D and every clock gate its functional enable
        set_case_analysis 0 [get_ports scan_en]
    }

    # hold the resets inactive
    # The tester keeps core_rst_n and reg_rst_n high for the whole shift and
    # capture, and with test_mode high they would reach the registers' resets
    # directly.
    set_case_analysis 1 [get_ports core_rst_n]
    # reg_rst_n held high likewise
    set_case_analysis 1 [get_ports reg_rst_n]
}

# spare clock gates, timed open
# Each spare gate holds GATE on a group's tie-low until a metal-only change
# moves it to a tie-high. The timer takes that 0 through the gate as a
# stopped clock even with SCE held high in shift, which left the scan inputs
# after every spare flop unconstrained, so GATE is taken as 1 and the subtree
# below is timed as it will run once opened. The search reaches the
# partitions' gates where their netlists are read flat.
set spare_gate_enables [get_pins -quiet -hierarchical spare_gate_*/GATE]
if {[llength $spare_gate_enables]} {
    set_logic_one $spare_gate_enables
}

# clock uncertainty
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAMs have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*_1rw1r_32x*_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_*_1rw1r_32x*_8]

# SRAM address and mask slew
# The SRAM view limits these pins to 0.04 ns, which no cell meets. The whole
# design is held to 0.5 ns instead, the view's own limit for its other inputs.
set_max_transition 0.5 [current_design]

# port drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

if {$functional} {

    # converter clocks
    # The ADC launches adc_* on clk_out_west and the DAC captures dac_* on
    # clk_out_east, so their budgets count from those pins' edges: ideal like
    # clk_core before the tree, and the tree's path to each pin after it.
    # With several corners loaded in one session the timer mixes a generated
    # clock's latency across them (false hold misses of 2.4 ns at adc_* and
    # 3.6 ns at dac_* on the routed top). Such a session, the flow's repair
    # after the tree, counts both budgets from clk_core's mean register
    # arrival instead, and sign-off judges the pins one corner at a time.
    set adc_clock [list -clock clk_out_west]
    set dac_clock [list -clock clk_out_east]
    if {[info exists ::clock_tree_built] && $::clock_tree_built && [llength [get_scenes]] > 1} {
        set adc_clock [at_mean_arrival clk_core]
        set dac_clock $adc_clock
    }

    # converter interface, west
    set_input_delay {*}$adc_clock -max 6.0 [get_ports {adc_data[*] adc_valid adc_cycle_start}]
    set_input_delay {*}$adc_clock -min 0.0 [get_ports {adc_data[*] adc_valid adc_cycle_start}]

    # converter interface, east
    set_output_delay {*}$dac_clock -max 5.3 [get_ports {dac_data[*] dac_valid}]
    set_output_delay {*}$dac_clock -min 0.0 [get_ports {dac_data[*] dac_valid}]

    # register port, north
    set reg_arrival [at_mean_arrival clk_reg]
    set_input_delay {*}$reg_arrival -max 20.0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
    set_input_delay {*}$reg_arrival -min 0.0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
    set_output_delay {*}$reg_arrival -max 20.0 [get_ports {reg_ack reg_rdata[*]}]
    set_output_delay {*}$reg_arrival -min 0.0 [get_ports {reg_ack reg_rdata[*]}]

    # register port crossings
    # Request and acknowledge pass two-flop synchronizers and the address and
    # data are held stable while they cross, so only the wire delay into the
    # first stage is bounded, and no hold check applies between the clocks.
    set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
    # the same bound back into clk_reg
    set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
    # no hold check into clk_core
    set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
    # no hold check into clk_reg
    set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

    # scan inputs in functional mode
    # They are static in functional operation and reach only scan data
    # inputs, which scan_en low blocks inside the partitions, where their
    # timing views can't see it. Only their delay is bounded.
    set_max_delay 10.0 -ignore_clock_latency -from [get_ports {scan_in[*]}]
    # no hold check from the static scan inputs
    set_false_path -hold -from [get_ports {scan_in[*]}]

    # scan outputs in functional mode
    # The tester strobes them only in shift, so only their delay is bounded.
    set_max_delay 10.0 -ignore_clock_latency -to [get_ports {scan_out[*]}]
    # no hold check at the unstrobed scan outputs
    set_false_path -hold -to [get_ports {scan_out[*]}]

    # asynchronous resets
    # Both resets assert without a clock and release through reset
    # synchronizers, so only their delay is bounded.
    set_max_delay $core_reset_bound -ignore_clock_latency -from [get_ports core_rst_n]
    # the register port's reset likewise
    set_max_delay 10.0 -ignore_clock_latency -from [get_ports reg_rst_n]
    # no hold check from the asynchronous resets
    set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]

} elseif {$sdc_mode eq "scan_capture"} {

    # every port at the scan ports' budgets in the capture cycle
    # The tester applies the functional and scan inputs and strobes every
    # output on the test clock, at the scan ports' 20 ns budgets. No path
    # between the clk_reg and clk_core flops has an exception: both are on
    # clk_scan here and take setup and hold checks.
    set scan_arrival [at_mean_arrival clk_scan]
    set capture_inputs [get_ports {scan_in[*] adc_data[*] adc_valid adc_cycle_start reg_req reg_we reg_addr[*] reg_wdata[*]}]
    set capture_outputs [get_ports {scan_out[*] dac_data[*] dac_valid reg_ack reg_rdata[*]}]
    set_input_delay {*}$scan_arrival -max 20.0 $capture_inputs
    set_input_delay {*}$scan_arrival -min 0.0 $capture_inputs
    set_output_delay {*}$scan_arrival -max 20.0 $capture_outputs
    set_output_delay {*}$scan_arrival -min 0.0 $capture_outputs

} else {

    # scan ports, south
    set scan_arrival [at_mean_arrival clk_scan]
    set_input_delay {*}$scan_arrival -max 20.0 [get_ports {scan_en scan_in[*]}]
    set_input_delay {*}$scan_arrival -min 0.0 [get_ports {scan_en scan_in[*]}]
    set_output_delay {*}$scan_arrival -max 20.0 [get_ports {scan_out[*]}]
    set_output_delay {*}$scan_arrival -min 0.0 [get_ports {scan_out[*]}]

    # functional ports in shift
    # The tester holds the functional inputs still and does not strobe the
    # functional outputs while shifting, so only their delay is bounded.
    set functional_inputs [get_ports {adc_data[*] adc_valid adc_cycle_start reg_req reg_we reg_addr[*] reg_wdata[*]}]
    set functional_outputs [get_ports {dac_data[*] dac_valid reg_ack reg_rdata[*]}]
    set_max_delay 10.0 -ignore_clock_latency -from $functional_inputs
    # no hold check from the still functional inputs
    set_false_path -hold -from $functional_inputs
    # bound the delay to the unstrobed functional outputs
    set_max_delay 10.0 -ignore_clock_latency -to $functional_outputs
    # no hold check at the unstrobed functional outputs
    set_false_path -hold -to $functional_outputs

    # functional data inputs of the scan flops
    # The kit's scan flops check D against CLK whatever SCE is, so shift timed
    # the functional paths as well, and its hold repair padded the register
    # port's crossings until they missed their 10 ns bound in func. With
    # scan_en held at 1 every scan flop takes SCD and never D (make
    # check-scan-capture proves it on the kit's cell models and traces each
    # SCE to scan_en), so no hold check applies at D in shift. The setup
    # checks at D stay: they meet the 50 ns period by far and keep the
    # functional inputs' bound timed.
    set scan_flops [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdf*"]
    set_false_path -hold -to [get_pins -of_objects $scan_flops -filter "name == D"]
}

# PLL lock
# The lock output changes at no clock edge. It reaches the core reset
# asynchronously and the status register through a synchronizer, so only its
# delay is bounded.
set_max_delay $core_reset_bound -ignore_clock_latency -from [get_pins u_pll/locked]
