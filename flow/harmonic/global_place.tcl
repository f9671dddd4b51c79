# Harmonic partition first global placement

source [file join [file dirname [info script]] load.tcl]
load_stage 3_scan

# Place for timing and wire length, pins fixed
global_placement -timing_driven -density $place_density -skip_io -random_seed $place_seed

save_stage 4_gpl
