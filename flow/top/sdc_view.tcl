# Constraints of one mode as the timer reads them

source [file join [file dirname [info script]] load.tcl]
read_abstracts
read_views $corner
read_db $build_dir/7_fill.odb
set ::MODE $::env(MODE)
set ::clock_tree_built 1
read_sdc $sdc_file
file mkdir $build_dir/views
write_sdc $build_dir/views/${design}_$::MODE.sdc
puts "constraints written: $build_dir/views/${design}_$::MODE.sdc"
