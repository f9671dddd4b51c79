# Synthesis of one level

# Read the settings from the environment
set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
set rtl $env(SYNTH_RTL)
set sdc $env(SYNTH_SDC)
set blackboxes [expr {[info exists env(SYNTH_BLACKBOXES)] ? $env(SYNTH_BLACKBOXES) : ""}]
set macro_libs [expr {[info exists env(SYNTH_MACRO_LIBS)] ? $env(SYNTH_MACRO_LIBS) : ""}]
set threads [expr {[info exists env(SYNTH_THREADS)] ? $env(SYNTH_THREADS) : 4}]
set parameters [expr {[info exists env(SYNTH_PARAMETERS)] ? $env(SYNTH_PARAMETERS) : ""}]
set words [expr {[info exists env(SYNTH_WORDS)] ? $env(SYNTH_WORDS) : ""}]
set effort [expr {[info exists env(SYNTH_EFFORT)] ? $env(SYNTH_EFFORT) : "medium"}]
set includes [expr {[info exists env(SYNTH_INCLUDES)] ? $env(SYNTH_INCLUDES) : ""}]
file mkdir $out
puts "synthesis of $top into $out"

# Libraries, slow corner first for its units, macros last
read_liberty $env(SYNTH_LIB)
foreach lib $macro_libs {
  read_liberty $lib
}
read_lef $env(SYNTH_TECH_LEF)
read_lef $env(SYNTH_CELL_LEF)
set_thread_count $threads

# Cells that synthesis must not choose
# Scan flops come in after the floorplan, and only plain flops with a scan twin may be used.
set_dont_use $env(SYNTH_DONT_USE)

# Registers as in the RTL
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Sources
foreach box $blackboxes {
  read_rtl -blackbox $box
}
foreach parameter $parameters {
  read_rtl -parameter $parameter
}

# Name each black box by its parameters, so that a module with several sets stays apart
if {[info exists env(SYNTH_BOXES_BY_PARAMETERS)] && $env(SYNTH_BOXES_BY_PARAMETERS)} {
  read_rtl -boxes_by_parameters
}

# Fix the values that the text leaves open when the word-level reference is written
if {$words ne ""} {
  read_rtl -undefined fixed
}

# Include folders of the level
foreach folder $includes {
  read_rtl -include $folder
}

# Read and link the design
read_rtl -top $top {*}$rtl
link_design $top

# Keep every instantiated clock gate, also one that is always enabled
set gates [get_cells -hierarchical -filter {ref_name =~ sky130_fd_sc_hd__sdlclkp*}]
puts "clock gates kept: [llength $gates]"
if {[llength $gates]} {
  set_dont_touch $gates
}

# Constraints of the main mode
read_sdc -read_dir /opt/signoff $sdc

# Build, with the word-level reference of the design as read where one is asked for
if {$words ne ""} {
  synthesize -effort $effort -stages $out/stages -words $words
} else {
  synthesize -effort $effort -stages $out/stages
}
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record $out/registers.tsv
write_netlist $out/$top.v
puts "netlist written: $out/$top.v"
