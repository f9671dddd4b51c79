# Open a saved stage of the top

source [file join [file dirname [info script]] settings.tcl]

# Read the views of one corner
proc read_views {corner} {
  global lib_by_corner sram_lib pll_lib_pattern partition_lib_pattern
  read_liberty [dict get $lib_by_corner $corner]
  read_liberty $sram_lib
  read_liberty [format $pll_lib_pattern $corner]
  read_liberty [format $partition_lib_pattern $corner]
}

# Read the technology, cells and macros
proc read_abstracts {} {
  global tech_lef cell_lef sram_lef pll_lef partition_lef
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $sram_lef
  read_lef $pll_lef
  read_lef $partition_lef
}

# Read the database of a stage and its constraints
proc load_stage {stage} {
  global corner build_dir sdc_file wire_rc_file
  read_views $corner
  read_db $build_dir/$stage.odb
  read_sdc $sdc_file
  source $wire_rc_file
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
