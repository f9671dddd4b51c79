# Router options of the trigger edge change's routing

# Cure antennas in detailed routing with metal bridges alone
# Left to itself the router also cures them with repeaters, which would add
# cells to a metal-only change.
lappend detailed_route_options -bridge_antennas

# Count opens, dead ends and rings by metal
proc wiring_faults {} {
  check_wiring -verbose
}
