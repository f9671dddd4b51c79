# Harmonic partition floorplan

source [file join [file dirname [info script]] load.tcl]

# Read the kit and the netlist
read_lef $tech_lef
read_lef $cell_lef
read_liberty $lib_ss
read_verilog $netlist
link_design $design
read_sdc $sdc_file
source $wire_rc_file

# Make die and core from the derived size
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  set site_object [$lib findSite $site]
  if {$site_object ne "NULL"} break
}
set row_height [expr {[$site_object getHeight] / double($dbu)}]
set core_height [expr {$core_rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
puts [format "die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height $core_width $core_height]

# Make tracks on every routing layer
make_tracks

# Limit routing to met1 to met4
set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer

# Place taps
tapcell -distance $tap_distance -tapcell_master $tap_cell

# Place the clock pin at the middle of the interface edge
set die [[ord::get_db_block] getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
place_pin -pin_name $clock_pin -layer $pin_ver_layer -location [list [expr {$die_width / 2}] 0] -force_to_die_boundary

# Constrain the other pins to their edge and stretch, in a fixed order
foreach {edge start end patterns} $pin_groups {
  set names {}
  foreach pattern $patterns {
    set bits [lmap port [get_ports $pattern] {get_full_name $port}]
    lappend names {*}[lsort -dictionary $bits]
  }
  set region [format "%s:%.2f-%.2f" $edge [expr {$start * $die_width}] [expr {$end * $die_width}]]
  set_io_pin_constraint -pin_names $names -region $region
  set_io_pin_constraint -pin_names $names -group -order
  puts "[llength $names] pins on $region, [lindex $names 0] first"
}
place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer

# Report the floorplan utilization, taps included
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set core [[ord::get_db_block] getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
puts [format "floorplan utilization %.1f%% (cell area %.0f um2 over core %.0f um2)" \
  [expr {100.0 * $cell_area / $core_area}] $cell_area $core_area]

save_stage 1_floorplan
