# Top level timing view of one corner

source [file join [file dirname [info script]] load.tcl]
read_abstracts

# Load the top with this corner's views alone, on its extracted wires
set view_corner $::env(VIEW_CORNER)
read_views $view_corner
read_db $build_dir/7_fill.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $wire_rc_file
extract_parasitics -ext_model_file [dict get $rcx_rules_by_corner $view_corner]
file mkdir $build_dir/spef $build_dir/views
write_spef $build_dir/spef/view_$view_corner.spef
read_spef $build_dir/spef/view_$view_corner.spef

# Write the view
write_timing_model -library_name ${design}_$view_corner $build_dir/views/${design}_$view_corner.lib
puts "timing view written: $build_dir/views/${design}_$view_corner.lib"
