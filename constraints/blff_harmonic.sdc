# Harmonic partition constraints

# Select the mode by MODE (func, func_fast, scan_shift or scan_capture), as a Tcl or an environment variable.
set mode func
if {[info exists ::MODE]} {
  set mode $::MODE
} elseif {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
}
if {$mode ni {func func_fast scan_shift scan_capture}} {
  error "blff_harmonic.sdc: unknown mode $mode"
}

# The flow sets BLFF_FLOW to leave scan_en free in func, so that shift paths get hold repair.
set flow 0
if {[info exists ::env(BLFF_FLOW)]} {
  set flow $::env(BLFF_FLOW)
}

# Timing views are written without drivers, whose delay would go into every arc of the view.
set views 0
if {[info exists ::env(BLFF_VIEWS)]} {
  set views $::env(BLFF_VIEWS)
}

# Port groups
set clock_port [get_ports clk]
set reset_port [get_ports rst_n]
set sample_ports [get_ports {smp_data[*] smp_valid nco_phase[*]}]
set config_ports [get_ports {cfg_harmonic[*] cfg_enable cfg_lpf_coef[*]}]
set schedule_ports [get_ports {sched_bp_load sched_advance sched_frac[*] sched_frame sched_restart}]
set breakpoint_ports [get_ports {sched_bp_data[*]}]
set contrib_ports [get_ports {contrib_data[*] contrib_valid}]
set scan_input_ports [get_ports {scan_in[*] scan_en}]
set scan_output_ports [get_ports {scan_out[*]}]
set test_port [get_ports test_mode]

# Clock clk_core in func and in the 100 MHz grade func_fast, clk_scan, the top's test clock, in scan_shift and scan_capture
set functional [expr {$mode in {func func_fast}}]
if {$mode eq "func_fast"} {
  set clock clk_core
  set period 10.0
} elseif {$functional} {
  set clock clk_core
  set period 13.333
} else {
  set clock clk_scan
  set period 50.0
}
create_clock -name $clock -period $period $clock_port
set_clock_uncertainty -setup 0.4 [get_clocks $clock]
set_clock_uncertainty -hold 0.05 [get_clocks $clock]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls by mode
if {$mode eq "scan_shift"} {
  # Hold test_mode and scan_en high while shifting, so every flop takes its scan input.
  set_case_analysis 1 $test_port
  set_case_analysis 1 [get_ports scan_en]
} elseif {$mode eq "scan_capture"} {
  # Hold test_mode high and scan_en low in the capture cycle, so every flop takes its functional D
  # and every clock gate its functional enable.
  set_case_analysis 1 $test_port
  set_case_analysis 0 [get_ports scan_en]
  # The tester holds the reset inactive, and with test_mode high it would reach the flops' resets directly.
  set_case_analysis 1 $reset_port
} else {
  # Hold test_mode low in func and func_fast, where the reset synchronizer drives the resets.
  set_case_analysis 0 $test_port
  if {!$flow} {
    # Hold scan_en low in func; the flow leaves it free so that shift paths are repaired too.
    set_case_analysis 0 [get_ports scan_en]
  }
}

# Spare clock gates, timed open
# Each spare gate holds GATE on a group's tie-low until a metal-only change
# moves it to a tie-high. The timer takes that 0 through the gate as a
# stopped clock even with SCE held high in shift, which left the scan inputs
# after every spare flop unconstrained, so GATE is taken as 1 and the subtree
# below is timed as it will run once opened.
set spare_gate_enables [get_pins -quiet spare_gate_*/GATE]
if {[llength $spare_gate_enables]} {
  set_logic_one $spare_gate_enables
}

# Drivers and loads
if {!$views} {
  set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# Budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $clock]

if {$mode eq "scan_shift"} {
  # Scan ports at the top's scan budget
  set_input_delay {*}$outside -max 20.0 $scan_input_ports
  set_input_delay {*}$outside -min 0.5 $scan_input_ports
  set_output_delay {*}$outside -max 20.0 $scan_output_ports
  set_output_delay {*}$outside -min 0.0 $scan_output_ports

  # Functional ports, which the top launches and captures on clk_scan while shifting
  set data_inputs [concat $sample_ports $config_ports $schedule_ports $breakpoint_ports]
  set_input_delay {*}$outside -max 20.0 $data_inputs
  set_input_delay {*}$outside -min 0.5 $data_inputs
  set_output_delay {*}$outside -max 20.0 $contrib_ports
  set_output_delay {*}$outside -min 0.0 $contrib_ports
} elseif {$mode eq "scan_capture"} {
  # Every port at the top's scan budget: the top launches and captures the partition's ports on clk_scan
  set data_inputs [concat $sample_ports $config_ports $schedule_ports $breakpoint_ports [get_ports {scan_in[*]}]]
  set_input_delay {*}$outside -max 20.0 $data_inputs
  set_input_delay {*}$outside -min 0.5 $data_inputs
  set_output_delay {*}$outside -max 20.0 [concat $contrib_ports $scan_output_ports]
  set_output_delay {*}$outside -min 0.0 [concat $contrib_ports $scan_output_ports]
} else {
  # Functional budgets at 13.333 ns, and at 10.0 ns in func_fast (doc/budgets.rst)
  if {$mode eq "func_fast"} {
    set top_share 4.5
    set read_late 7.4
    set read_early 4.8
  } else {
    set top_share 6.5
    set read_late 9.0
    set read_early 6.5
  }

  # Sample, phase, configuration and schedule control from the top's distribution registers
  set data_inputs [concat $sample_ports $config_ports $schedule_ports]
  set_input_delay {*}$outside -max $top_share $data_inputs
  set_input_delay {*}$outside -min 0.5 $data_inputs

  # Breakpoint data straight from the gain SRAM, which drives it after the falling edge;
  # the earliest change is half a period less the skew between the levels.
  set_input_delay {*}$outside -max $read_late $breakpoint_ports
  set_input_delay {*}$outside -min $read_early $breakpoint_ports

  # Contribution to the summer's landing register
  set_output_delay {*}$outside -max $top_share $contrib_ports
  set_output_delay {*}$outside -min 0.0 $contrib_ports

  # Scan ports carry functional data in func, at the functional budgets
  set_input_delay {*}$outside -max $top_share $scan_input_ports
  set_input_delay {*}$outside -min 0.5 $scan_input_ports
  set_output_delay {*}$outside -max $top_share $scan_output_ports
  set_output_delay {*}$outside -min 0.0 $scan_output_ports
}

# Asynchronous reset
# rst_n is asserted without a clock and released through the partition's reset synchronizer,
# so it has no clock of its own: bound its delay and leave out hold. In the capture cycle
# the tester holds it inactive by case analysis above. At 10 ns the bound is 7.5 ns, so that
# the release reaches every partition within one period of the west region's.
if {$mode ne "scan_capture"} {
  set reset_bound [expr {$mode eq "func_fast" ? 7.5 : 10.0}]
  set_max_delay -ignore_clock_latency $reset_bound -from $reset_port
  set_false_path -hold -from $reset_port
}
