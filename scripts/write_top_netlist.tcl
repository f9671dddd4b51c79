# Netlist of a top layout

# Set the folders when make has not
foreach {name value} {TOP_BUILD build/top TOP_SDC constraints/blff_top.sdc TOP_PARTITION_VIEWS build/harmonic/views} {
  if {![info exists ::env($name)]} { set ::env($name) $value }
}
source [expr {[info exists ::env(TOP_SETTINGS)] ? $::env(TOP_SETTINGS) : "flow/top/settings.tcl"}]
set def_file $::env(NETLIST_DEF)
set netlist_file $::env(NETLIST_OUT)

# Read the layout
foreach file [list $tech_lef $cell_lef $sram_lef $pll_lef $partition_lef $def_file] {
  if {![file readable $file]} { error "netlist: missing $file" }
}
foreach lef [list $tech_lef $cell_lef $sram_lef $pll_lef $partition_lef] {
  read_lef $lef
}
read_def $def_file

# Write the netlist without taps, fill, decap and diodes, which have no function
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[regexp {tapvpwrvgnd|__fill_|__decap_|__diode_} [$master getName]]} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical] $netlist_file
puts "netlist of $def_file written to $netlist_file"
