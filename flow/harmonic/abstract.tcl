# Harmonic partition abstract

source [file join [file dirname [info script]] settings.tcl]

# Read the stage's layout with the LEFs that sign-off reads, so that each
# input pin's gate area counts gates alone (settings.tcl)
read_lef $abstract_tech_lef
read_lef $abstract_cell_lef
read_def $build_dir/$::env(HARMONIC_VIEW_STAGE).def
puts "loaded $::env(HARMONIC_VIEW_STAGE) from its DEF"

# Write the abstract with met1 to met4 blocked over the die
file mkdir $view_dir
write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
puts "abstract written: $view_dir/$design.lef"
