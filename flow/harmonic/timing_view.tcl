# Harmonic partition timing view of one corner

source [file join [file dirname [info script]] settings.tcl]

# Load the placed partition with this corner's library alone
set corner $::env(VIEW_CORNER)
read_liberty [dict get $lib_by_corner $corner]
read_db $build_dir/6_place.odb
read_sdc $sdc_file
source $wire_rc_file
estimate_parasitics -placement

# Write the view
file mkdir $view_dir
write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib
puts "timing view written: $view_dir/${design}_$corner.lib"
