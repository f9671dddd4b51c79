# Bad inputs for the route checks of the change

# Each is the routed layout with one fault: an open on a touched net, a short
# on met4, a spare cell moved by one site, or a free spare gate whose input
# carries a long met1 wire with nothing to drain it.
read_db $::env(TE_CHECK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set kind $::env(TE_BAD_KIND)
set units [$block getDbUnitsPerMicron]

switch -- $kind {
  open {
    # Take the wire off the trigger NAND's new input net
    set net [$block findNet cycle_start_edge]
    odb::dbWire_destroy [$net getWire]
  }
  short {
    # Lay a met4 wire of a new net across the whole west region at the height of the START_HELD run
    set net [odb::dbNet_create $block bad_short]
    set box [[[$block findNet start_held_west] getWire] getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2 / 5 * 5}]
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath [$tech findLayer met4] ROUTED
    $encoder addPoint [expr {20 * $units}] $y
    $encoder addPoint [expr {450 * $units}] $y
    $encoder end
  }
  moved {
    # Move a free spare inverter by one site
    set inst [$block findInst spare_g20_inv_2_1]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + 460}] $y
    $inst setPlacementStatus LOCKED
  }
  antenna {
    # Hang 2 mm of met1 on a free spare inverter's input, with a via from its pin
    set inst [$block findInst spare_g20_inv_2_1]
    set iterm [$inst findITerm A]
    $inst setDoNotTouch 0
    [$iterm getNet] setDoNotTouch 0
    set net [odb::dbNet_create $block bad_antenna]
    $iterm disconnect
    $iterm connect $net
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2 / 5 * 5}]
    set y [expr {([$box yMin] + [$box yMax]) / 2 / 5 * 5}]
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath [$tech findLayer li1] ROUTED
    $encoder addPoint $x $y
    $encoder addITerm $iterm
    $encoder addTechVia [$tech findVia L1M1_PR]
    $encoder addPoint [expr {$x + 2000 * $units}] $y
    $encoder end
  }
  default {
    error "no bad input $kind"
  }
}
write_db $::env(TE_BAD_DB)
puts "bad input $kind written: $::env(TE_BAD_DB)"
