# Harmonic partition timing view of one corner

source [file join [file dirname [info script]] settings.tcl]

# Load the partition with this corner's library alone
set corner $::env(VIEW_CORNER)
set stage $::env(HARMONIC_VIEW_STAGE)
read_liberty [dict get $lib_by_corner $corner]
read_db $build_dir/$stage.odb

# Take the clock tree and the wires of the stage: extracted once routed, estimated before
if {$stage eq "6_place"} {
  read_sdc $sdc_file
  source $wire_rc_file
  estimate_parasitics -placement
} else {
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  source $wire_rc_file
  extract_parasitics -ext_model_file $rcx_rules
  file mkdir $build_dir/spef
  write_spef $build_dir/spef/view_$corner.spef
  read_spef $build_dir/spef/view_$corner.spef
}

# Write the view
file mkdir $view_dir
write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib
puts "timing view written: $view_dir/${design}_$corner.lib"
