# Parasitics of a routed level by the kit's RC rules

# Set the folders when make has not
foreach {name value} {TOP_BUILD build/top TOP_SDC constraints/blff_top.sdc TOP_PARTITION_VIEWS build/harmonic/views} {
  if {![info exists ::env($name)]} { set ::env($name) $value }
}
source [expr {[info exists ::env(TOP_SETTINGS)] ? $::env(TOP_SETTINGS) : "flow/top/settings.tcl"}]
set level $::env(EXTRACT_LEVEL)
set out_dir $::env(EXTRACT_OUT)
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set kit_tech_lef $kit_dir/techlef/sky130_fd_sc_hd__nom.tlef

# Read the routed layout of the level
if {$level eq "blff_top"} {
  set def_file $build_dir/final/blff_top.def
  set lefs [list $tech_lef $cell_lef $sram_lef $pll_lef $partition_lef]
} elseif {$level eq "blff_harmonic"} {
  set def_file build/harmonic/final/blff_harmonic.def
  set lefs [list $tech_lef $cell_lef]
} else {
  error "extraction: unknown level $level"
}

# Take another layout of the level, or fewer rule sets, where make names them
if {[info exists ::env(EXTRACT_DEF)]} { set def_file $::env(EXTRACT_DEF) }
set rc_sets [expr {[info exists ::env(EXTRACT_RC)] ? $::env(EXTRACT_RC) : {max min}}]
foreach rc $rc_sets {
  if {$rc ni {max nom min}} { error "extraction: unknown rule set $rc" }
}
foreach file [list {*}$lefs $def_file $kit_tech_lef] {
  if {![file readable $file]} { error "extraction: missing $file" }
}
foreach lef $lefs {
  read_lef $lef
}
read_def $def_file

# Take each cut layer's resistance from the kit's technology LEF
# The platform's technology LEF, which the level was routed with, gives none,
# and the extractor would then take every via as a short.
set file [open $kit_tech_lef]
set tech [ord::get_db_tech]
set name ""
set cut 0
set cuts 0
while {[gets $file line] >= 0} {
  if {[regexp {^\s*LAYER (\S+)\s*$} $line -> name]} {
    set cut 0
  } elseif {[regexp {^\s*TYPE CUT ;} $line]} {
    set cut 1
  } elseif {$cut && [regexp {^\s*RESISTANCE ([0-9.]+) ;} $line -> ohms]} {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} { error "extraction: cut layer $name is not in $tech_lef" }
    $layer setResistance $ohms
    puts "cut layer $name: $ohms ohms"
    incr cuts
    set cut 0
  }
}
close $file
if {$cuts != 5} { error "extraction: $cuts cut resistances read from $kit_tech_lef, 5 expected" }

# Extract with each set of rules
define_process_corner -ext_model_index 0 X
file mkdir $out_dir
foreach rc $rc_sets {
  extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rc.calibre
  write_spef $out_dir/${level}_$rc.spef
  puts "extracted $level with $rc RC into $out_dir/${level}_$rc.spef"
}
