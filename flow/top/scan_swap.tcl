# Top level scan flop swap

source [file join [file dirname [info script]] .. common scan.tcl]

# Swap every flop for its scan twin
swap_scan_flops $scan_enable_port

# Reconnect supplies of the new cells
global_connect
