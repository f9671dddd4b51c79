# Routed netlist with supply pins

set level $::env(NETLIST_LEVEL)
set database $::env(NETLIST_DB)
set netlist_file $::env(NETLIST_OUT)

# Read the routed database of the level
if {![file readable $database]} { error "supply netlist: missing $database" }
read_db $database
set block [ord::get_db_block]
if {[$block getName] ne $level} { error "supply netlist: $database holds [$block getName], not $level" }

# Leave out the fill cells, which hold no device
# Taps, decaps and diodes stay, so that the netlist matches the layout for LVS.
set fill {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" && [regexp {__fill_} [$master getName]]} {
    lappend fill [$master getName]
  }
}
set fill [lsort -unique $fill]

# Write the netlist with the supply connections of every cell and macro
file mkdir [file dirname $netlist_file]
write_verilog -include_pwr_gnd -remove_cells $fill $netlist_file.tmp
file rename -force $netlist_file.tmp $netlist_file
puts "netlist of $level with supply pins written to $netlist_file, fill cells left out: $fill"
