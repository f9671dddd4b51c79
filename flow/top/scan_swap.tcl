# Top level scan flop swap

set db [ord::get_db]
set block [ord::get_db_block]

# Find the scan enable net
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block $scan_enable_port]
  [$block findBTerm $scan_enable_port] connect $scan_enable
}

# Swap each flop for its mux-D scan twin, keeping name and connections
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(sky130_fd_sc_hd__)(df[a-z]+_[0-9]+)$} $master -> prefix kind]} {
    continue
  }
  set scan_master [$db findMaster ${prefix}s$kind]
  if {$scan_master eq "NULL"} {
    error "no scan twin for $master ([$inst getName])"
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  incr swapped
}
puts "scan flops swapped: $swapped"

# Reconnect supplies of the new cells
global_connect
