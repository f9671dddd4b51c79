# Top level power grid

source [file join [file dirname [info script]] load.tcl]
load_stage 1_floorplan

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double($::dbu)}] }
proc dbu {value} { return [expr {round($value * $::dbu)}] }
set die [$block getDieArea]
set pll [$block findInst $pll_instance]
set met5 [$tech findLayer met5]

# Make the supply nets
proc supply_net {name type} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  $net setSpecial
  $net setSigType $type
  return $net
}
supply_net $power_net POWER
supply_net $ground_net GROUND
supply_net $pll_power_net POWER
supply_net $pll_ground_net GROUND

# Connect cells, SRAMs, partitions and PLL to their supplies
add_global_connection -net $power_net -inst_pattern {.*} -pin_pattern {^VPWR$} -power
add_global_connection -net $power_net -inst_pattern {.*} -pin_pattern {^VPB$}
add_global_connection -net $ground_net -inst_pattern {.*} -pin_pattern {^VGND$} -ground
add_global_connection -net $ground_net -inst_pattern {.*} -pin_pattern {^VNB$}
add_global_connection -net $power_net -inst_pattern {.*} -pin_pattern "^$power_net\$"
add_global_connection -net $ground_net -inst_pattern {.*} -pin_pattern "^$ground_net\$"
add_global_connection -net $power_net -inst_pattern {.*} -pin_pattern "^$sram_power_pin\$"
add_global_connection -net $ground_net -inst_pattern {.*} -pin_pattern "^$sram_ground_pin\$"
add_global_connection -net $pll_power_net -inst_pattern "^$pll_instance\$" -pin_pattern "^$pll_power_net\$" -power
add_global_connection -net $pll_ground_net -inst_pattern "^$pll_instance\$" -pin_pattern "^$pll_ground_net\$" -ground
global_connect

# Keep met5 of the core grid off the PLL, its halo and the band south of it
# The obstruction lives only while the grid is built, so that signals can
# still cross the halo on met5 to the PLL's pins. It runs on to the west and
# north die edges, because the straps would otherwise leave stubs in the
# narrow gap between the halo and the edge. The PLL's south pins are reached
# on met5 across the band south of the halo: with a strap 2 um below the
# halo, the router left shorts among three of those nets, so straps there
# stop at the halo's east edge.
set pll_box [$pll getBBox]
set halo [dbu $pll_halo]
set pll_access_x2 [expr {[$pll_box xMax] + $halo}]
set pll_access_y2 [expr {[$pll_box yMin] - $halo}]
set pll_access_y1 [expr {$pll_access_y2 - [dbu $pll_access_clearance]}]
set met5_keepout [odb::dbObstruction_create $block $met5 [$die xMin] $pll_access_y1 $pll_access_x2 [$die yMax]]

# Keep met4 of the core grid out of the plain channels
# They have no rows to feed, and a strap along the middle channel took its
# vertical tracks. The middle one stops 5 um short of the SRAM channels,
# whose rails need the strap there. The obstructions live only while the grid
# is built.
set met4 [$tech findLayer met4]
set partition_boxes [lmap name $partition_instances {[$block findInst $name] getBBox}]
set xs {}
set ys {}
foreach box $partition_boxes {
  lappend xs [$box xMin] [$box xMax]
  lappend ys [$box yMin] [$box yMax]
}
set rail_clearance [dbu 5.0]
set xs [lsort -integer -unique $xs]
set ys [lsort -integer -unique $ys]
set channel_keepouts [list \
  [odb::dbObstruction_create $block $met4 [lindex $xs 0] [lindex $ys 1] [lindex $xs end] [lindex $ys 2]] \
  [odb::dbObstruction_create $block $met4 [lindex $xs 1] [expr {[lindex $ys 0] + $rail_clearance}] [lindex $xs 2] [expr {[lindex $ys end] - $rail_clearance}]]]

# Choose the met5 offset so that each edge strip holds a strap of both supplies
# The strips' rows feed the port-0 stations, and their met4 straps reach the
# grid only through met5 straps inside the strip. The offset counts from the
# core's south edge to the centre of the first strap of each pair, and the
# second strap follows at the width plus the spacing.
set core [$block getCoreArea]
set north_sram_edge [$die yMin]
set south_sram_edge [$die yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set box [$inst getBBox]
  if {[$box yMin] > [$die yMax] / 2} {
    set north_sram_edge [expr {max($north_sram_edge, [$box yMax])}]
  } else {
    set south_sram_edge [expr {min($south_sram_edge, [$box yMin])}]
  }
}
set strips [list [list [$core yMin] $south_sram_edge] [list $north_sram_edge [$core yMax]]]
set pair_step [dbu [expr {$met5_width + $met5_spacing}]]
set half_width [expr {[dbu $met5_width] / 2}]
set strap_clearance [dbu 1.0]

# List the strap centres of an offset, each with its supply's place in the pair
proc strap_centres {offset} {
  set centres {}
  for {set centre [expr {[$::core yMin] + $offset}]} {$centre < [$::die yMax]} {incr centre [dbu $::met5_pitch]} {
    lappend centres [list $centre 0] [list [expr {$centre + $::pair_step}] 1]
  }
  return $centres
}
proc offset_fits {offset} {
  set centres [strap_centres $offset]
  foreach strip $::strips {
    lassign $strip y1 y2
    set supplies {}
    foreach centre $centres {
      lassign $centre y which
      if {$y - $::half_width >= $y1 + $::strap_clearance && $y + $::half_width <= $y2 - $::strap_clearance} {
        lappend supplies $which
      }
    }
    if {[llength [lsort -unique $supplies]] < 2} { return 0 }
  }
  return 1
}
set met5_offset_found ""
for {set offset [dbu $met5_offset]} {$offset < [dbu $met5_offset] + [dbu $met5_pitch]} {incr offset [dbu 0.2]} {
  set wrapped [expr {$offset % [dbu $met5_pitch]}]
  if {[offset_fits $wrapped]} {
    set met5_offset_found [um $wrapped]
    break
  }
}
if {$met5_offset_found eq ""} {
  error "no met5 offset puts straps of both supplies in both edge strips: widen the strips"
}
set met5_offset $met5_offset_found
puts [format "met5 offset %.2f um, edge strips %s" $met5_offset [lmap strip $strips {lmap y $strip {format %.2f [um $y]}}]]

# Build the core grid
# met1 rails, met4 straps north-south where no macro is, met5 straps west-east
# over everything and out to the die's west and east edges.
set_voltage_domain -name CORE -power $power_net -ground $ground_net
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $met4_width -pitch $met4_pitch -spacing $met4_spacing -offset $met4_offset
add_pdn_stripe -grid core -layer met5 -width $met5_width -pitch $met5_pitch -spacing $met5_spacing -offset $met5_offset -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# Join SRAM rings and partition straps from met5
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}
define_pdn_grid -name partition -macro -cells $partition_master -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid partition -layers {met4 met5}

pdngen
odb::dbObstruction_destroy $met5_keepout
foreach keepout $channel_keepouts {
  odb::dbObstruction_destroy $keepout
}

# Check that each edge strip holds a met5 strap of both supplies
foreach strip $strips {
  lassign $strip y1 y2
  foreach net_name [list $power_net $ground_net] {
    set inside 0
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox getTechLayer] eq $met5 && ![$sbox isVia] && [$sbox yMin] >= $y1 && [$sbox yMax] <= $y2} { incr inside }
      }
    }
    if {$inside == 0} {
      error [format "no met5 strap of %s in the edge strip %.2f to %.2f" $net_name [um $y1] [um $y2]]
    }
    puts [format "%s: %d met5 straps in the edge strip %.2f to %.2f" $net_name $inside [um $y1] [um $y2]]
  }
}

# Check that no core strap lies in the band south of the PLL halo, where its pins are reached
foreach net_name [list $power_net $ground_net] {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox getTechLayer] eq $met5 && ![$sbox isVia] && [$sbox yMax] > $pll_access_y1 && [$sbox yMin] < $pll_access_y2
          && [$sbox xMin] < $pll_access_x2} {
        error [format "a met5 strap of %s lies at %.2f %.2f, south of the PLL halo" $net_name [um [$sbox xMin]] [um [$sbox yMin]]]
      }
    }
  }
}

# Make the supply pins at the west and east ends of the met5 straps
proc supply_pin {net x1 y1 x2 y2} {
  set bterm [$::block findBTerm [$net getName]]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net [$net getName]]
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $::met5 $x1 $y1 $x2 $y2
  $bpin setPlacementStatus FIRM
}
set pin_length [dbu $supply_pin_length]
foreach net_name [list $power_net $ground_net] {
  set net [$block findNet $net_name]
  set pins 0
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox getTechLayer] ne $met5 || [$sbox isVia]} continue
      if {[$sbox xMin] == [$die xMin]} {
        supply_pin $net [$sbox xMin] [$sbox yMin] [expr {[$sbox xMin] + $pin_length}] [$sbox yMax]
        incr pins
      }
      if {[$sbox xMax] == [$die xMax]} {
        supply_pin $net [expr {[$sbox xMax] - $pin_length}] [$sbox yMin] [$sbox xMax] [$sbox yMax]
        incr pins
      }
    }
  }
  puts "$net_name: $pins met5 pins at the west and east edges"
}

# Feed the PLL on met5 from the north edge
# Each supply runs straight up from the PLL's own pin to a pin at the die edge.
foreach net_name [list $pll_power_net $pll_ground_net] {
  set net [$block findNet $net_name]
  set mterm [[$pll getMaster] findMTerm $net_name]
  set pin_box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  set x1 [expr {[$pll_box xMin] + [$pin_box xMin]}]
  set x2 [expr {[$pll_box xMin] + [$pin_box xMax]}]
  set y1 [expr {[$pll_box yMin] + [$pin_box yMin]}]
  set swire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $swire $met5 $x1 $y1 $x2 [$die yMax] STRIPE
  supply_pin $net $x1 [expr {[$die yMax] - $pin_length}] $x2 [$die yMax]
  puts [format "%s: met5 feed %.2f-%.2f from %.2f to the north edge" $net_name [um $x1] [um $x2] [um $y1]]
}

global_connect

# Check each supply net
foreach net_name [list $power_net $ground_net $pll_power_net $pll_ground_net] {
  check_power_grid -net $net_name
}

save_stage 2_pdn
