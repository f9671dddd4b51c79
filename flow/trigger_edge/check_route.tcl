# Route checks of a saved layout of the change

source [file join [file dirname [info script]] load.tcl]
read_db $::env(TE_CHECK_DB)
puts "checking $::env(TE_CHECK_DB)"
step_hook trigger_edge_route
check_route
puts "route check: PASS"
