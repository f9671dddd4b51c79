# Top level fill and final layout

source [file join [file dirname [info script]] load.tcl]
read_abstracts
load_stage_corners 6_eco_capture

# Fill the rows
filler_placement $fill_cells
global_connect
check_placement -verbose

# Compare the spare cells with the spare stage
source [file join [file dirname [info script]] .. common spares.tcl]
spare_check_kept $build_dir/reports/spares.txt
spare_reach
save_stage 7_fill

# Write the final DEF that sign-off reads
file mkdir $build_dir/final
write_def $build_dir/final/$design.def
puts "final DEF written: $build_dir/final/$design.def"
