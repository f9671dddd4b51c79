# Harmonic partition constraints of one mode as the timer reads them

source [file join [file dirname [info script]] settings.tcl]
read_liberty $lib_ss
read_db $build_dir/10_fill.odb
set ::MODE $::env(MODE)
set ::clock_tree_built 1
read_sdc $sdc_file
file mkdir $view_dir
write_sdc $view_dir/${design}_$::MODE.sdc
puts "constraints written: $view_dir/${design}_$::MODE.sdc"
