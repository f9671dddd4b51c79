# Harmonic partition power grid

source [file join [file dirname [info script]] load.tcl]
load_stage 1_floorplan

# Connect supply pins of every cell
add_global_connection -net $power_net -pin_pattern {^VPWR$} -power
add_global_connection -net $power_net -pin_pattern {^VPB$}
add_global_connection -net $ground_net -pin_pattern {^VGND$} -ground
add_global_connection -net $ground_net -pin_pattern {^VNB$}
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# Build met1 rails and met4 straps, which are the partition's supply pins
define_pdn_grid -name core_grid -voltage_domains CORE -pins $strap_layer
add_pdn_stripe -grid core_grid -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer $strap_layer -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core_grid -layers [list met1 $strap_layer]
pdngen

save_stage 2_pdn
