# Open a saved stage

source [file join [file dirname [info script]] settings.tcl]

# Read the libraries, the database of the stage before, the constraints and the stage settings
proc load_stage {stage} {
  global lib_ss build_dir sdc_file wire_rc_file dont_use_cells min_layer max_layer
  read_liberty $lib_ss
  read_db $build_dir/$stage.odb
  read_sdc $sdc_file
  source $wire_rc_file
  set_dont_use $dont_use_cells
  set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer
  puts "loaded $stage"
}

# Save a stage as database and DEF
proc save_stage {stage} {
  global build_dir
  write_db $build_dir/$stage.odb.tmp
  write_def $build_dir/$stage.def
  file rename -force $build_dir/$stage.odb.tmp $build_dir/$stage.odb
  puts "saved $stage"
}
