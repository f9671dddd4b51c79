# Harmonic partition placed netlist

source [file join [file dirname [info script]] load.tcl]
load_stage 6_place

# Write the netlist, physical-only cells left out
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [string match *tapvpwrvgnd* [$master getName]]} {
    lappend physical [$master getName]
  }
}
set physical [lsort -unique $physical]
write_verilog -remove_cells $physical $build_dir/6_place.v

# Write a copy without the scan outputs for the equivalence check with the RTL
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells $physical $build_dir/6_place_noscan.v
puts "netlists written"
