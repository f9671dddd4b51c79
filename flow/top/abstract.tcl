# Top level abstract

source [file join [file dirname [info script]] load.tcl]
read_abstracts
load_stage 7_fill

# Write the abstract with every routing layer blocked over the die
file mkdir $build_dir/views
write_abstract_lef -bloat_occupied_layers $build_dir/views/$design.lef
puts "abstract written: $build_dir/views/$design.lef"
