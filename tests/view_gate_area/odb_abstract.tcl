# Bad input of the partition view's gate area check: the abstract written
# from the stage's database, whose cells were read from the kit's cell LEF.
# That LEF gives the antenna diode's pin a gate area, so each input's diode
# counts as gate here.
source flow/harmonic/load.tcl
load_stage $::env(HARMONIC_VIEW_STAGE)
write_abstract_lef -bloat_occupied_layers $::env(BAD_LEF)
puts "abstract from the database written: $::env(BAD_LEF)"
