# Harmonic partition abstract

source [file join [file dirname [info script]] load.tcl]
load_stage $::env(HARMONIC_VIEW_STAGE)

# Write the abstract with met1 to met4 blocked over the die
file mkdir $view_dir
write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
puts "abstract written: $view_dir/$design.lef"
