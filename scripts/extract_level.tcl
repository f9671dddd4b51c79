# Parasitics of a routed level by the kit's RC rules

# Set the folders when make has not
foreach {name value} {TOP_BUILD build/top TOP_SDC constraints/blff_top.sdc TOP_PARTITION_VIEWS build/harmonic/views} {
  if {![info exists ::env($name)]} { set ::env($name) $value }
}
source flow/top/settings.tcl
set level $::env(EXTRACT_LEVEL)
set out_dir $::env(EXTRACT_OUT)
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane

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
foreach file [list {*}$lefs $def_file] {
  if {![file readable $file]} { error "extraction: missing $file" }
}
foreach lef $lefs {
  read_lef $lef
}
read_def $def_file

# Extract with the maximum and the minimum rules
file mkdir $out_dir
foreach rc {max min} {
  extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rc.calibre
  write_spef $out_dir/${level}_$rc.spef
  puts "extracted $level with $rc RC into $out_dir/${level}_$rc.spef"
}
