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
  keep_tie_cells_apart
  puts "loaded $stage"
}

# Keep a free site beside each tie cell, whose NPC shape breaks the spacing rule next to some cells
proc keep_tie_cells_apart {} {
  global tie_cells
  set_placement_padding -masters [lindex $tie_cells 0] -left 1 -right 1
}

# Read both corners, the database of the stage before and the constraints of the built tree
proc load_stage_corners {stage} {
  global lib_ss lib_ff build_dir sdc_file wire_rc_file dont_use_cells min_layer max_layer
  define_corners slow fast
  read_liberty -corner slow $lib_ss
  read_liberty -corner fast $lib_ff
  read_db $build_dir/$stage.odb
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  source $wire_rc_file
  set_dont_use $dont_use_cells
  set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer
  keep_tie_cells_apart
  puts "loaded $stage at corners slow and fast"
}

# Source the router's own options for a step, which the tools folder keeps
proc step_hook {step} {
  if {[info exists ::env(PNR_HOOKS)] && [file readable $::env(PNR_HOOKS)/$step.tcl]} {
    uplevel #0 [list source $::env(PNR_HOOKS)/$step.tcl]
    puts "options of $step read from $::env(PNR_HOOKS)/$step.tcl"
  }
}

# Report clock insertion and skew at the slow corner from propagated arrivals, without derate
proc report_clock_tree {report} {
  unset_timing_derate
  with_output_to_variable text {report_clock_latency -corner slow -digits 3}
  set file [open $report w]
  puts $file $text
  close $file
  puts $text
}

# Save a stage as database and DEF
proc save_stage {stage} {
  global build_dir
  write_db $build_dir/$stage.odb.tmp
  write_def $build_dir/$stage.def
  file rename -force $build_dir/$stage.odb.tmp $build_dir/$stage.odb
  puts "saved $stage"
}
