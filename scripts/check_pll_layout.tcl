# PLL halo and supply on the routed top

# Set the folders when make has not
foreach {name value} {TOP_BUILD build/top TOP_SDC constraints/blff_top.sdc TOP_PARTITION_VIEWS build/harmonic/views} {
  if {![info exists ::env($name)]} { set ::env($name) $value }
}
source [expr {[info exists ::env(TOP_SETTINGS)] ? $::env(TOP_SETTINGS) : "flow/top/settings.tcl"}]
set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$build_dir/final/blff_top.def"}]
set halo_layers {met1 met2 met3 met4}
set feed_layer met5
set core_nets [list $power_net $ground_net]
set pll_nets [list $pll_power_net $pll_ground_net]

# Print a check's verdict and count a failure
set failed 0
proc verdict {name ok detail} {
  if {!$ok} { incr ::failed }
  puts [format "%-4s  %s: %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
}

# Read the routed top
foreach file [list $tech_lef $cell_lef $sram_lef $pll_lef $partition_lef $def_file] {
  if {![file readable $file]} { error "PLL layout check: missing $file" }
}
foreach lef [list $tech_lef $cell_lef $sram_lef $pll_lef $partition_lef] {
  read_lef $lef
}
puts "reading $def_file"
read_def $def_file
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set pll [$block findInst $pll_instance]
if {$pll eq "NULL"} { error "PLL layout check: no instance $pll_instance" }

# Boxes as lists of corners
proc box_of {object} {
  list [$object xMin] [$object yMin] [$object xMax] [$object yMax]
}
proc overlaps {a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}
proc touches {a b} {
  expr {[lindex $a 0] <= [lindex $b 2] && [lindex $b 0] <= [lindex $a 2] && [lindex $a 1] <= [lindex $b 3] && [lindex $b 1] <= [lindex $a 3]}
}

# List the metal shapes of a net as layer and box
# A via counts on both of its metal layers, with its whole extent.
proc net_shapes {net} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} { set via [$sbox getBlockVia] }
        foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
          lappend shapes [list [$layer getName] [box_of $sbox]]
        }
      } else {
        lappend shapes [list [[$sbox getTechLayer] getName] [box_of $sbox]]
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    lappend shapes {*}[wire_shapes $wire]
  }
  return $shapes
}

# Read the offsets of a wire's patches, in their order
# The decoder gives a patch's extent to Tcl only through the wire's raw
# entries, where opcode 14 holds its first offset and three operands follow.
proc wire_patches {wire} {
  set patches {}
  set count [$wire length]
  for {set i 0} {$i < $count} {incr i} {
    if {([$wire getOpcode $i] & 31) == 14} {
      lappend patches [lmap j {0 1 2 3} {$wire getData [expr {$i + $j}]}]
    }
  }
  return $patches
}

# Decode a routed wire into segments, vias and patches
# A segment is widened by half its layer's width on every side, which covers
# its end extension. A via counts with its whole extent on both its layers.
proc wire_shapes {wire} {
  set shapes {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last {}
  for {set step 0} {$step < 10000000} {incr step} {
    set opcode [$decoder next]
    switch -- $opcode {
      0 - 1 - 2 - 3 {
        set layer [$decoder getLayer]
        set last {}
      }
      4 - 5 {
        set point [lrange [expr {$opcode == 4 ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
        if {[llength $last]} {
          set half [expr {[$layer getWidth] / 2}]
          lassign $last x1 y1
          lassign $point x2 y2
          lappend shapes [list [$layer getName] [list [expr {min($x1, $x2) - $half}] [expr {min($y1, $y2) - $half}] \
            [expr {max($x1, $x2) + $half}] [expr {max($y1, $y2) + $half}]]]
        }
        set last $point
      }
      6 - 7 {
        set via [expr {$opcode == 7 ? [$decoder getTechVia] : [$decoder getVia]}]
        lassign $last x y
        set box [$via getBBox]
        foreach via_layer [list [$via getBottomLayer] [$via getTopLayer]] {
          lappend shapes [list [$via_layer getName] [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]]
        }
        set layer [$decoder getLayer]
      }
      8 {
        if {![info exists patches]} { set patches [wire_patches $wire] }
        if {[llength $patches] == 0} { error "PLL layout check: a patch of [[$wire getNet] getName] has no extent" }
        lassign [lindex $patches 0] dx1 dy1 dx2 dy2
        set patches [lrange $patches 1 end]
        lassign $last x y
        lappend shapes [list [$layer getName] [list [expr {$x + min($dx1, $dx2)}] [expr {$y + min($dy1, $dy2)}] \
          [expr {$x + max($dx1, $dx2)}] [expr {$y + max($dy1, $dy2)}]]]
      }
      12 {
        return $shapes
      }
    }
  }
  error "PLL layout check: wire of [[$wire getNet] getName] does not end"
}

# Halo around the PLL
set pll_box [box_of [$pll getBBox]]
set halo_dbu [expr {round($pll_halo * $dbu)}]
set halo [list [expr {[lindex $pll_box 0] - $halo_dbu}] [expr {[lindex $pll_box 1] - $halo_dbu}] \
  [expr {[lindex $pll_box 2] + $halo_dbu}] [expr {[lindex $pll_box 3] + $halo_dbu}]]
proc um_list {values} { lmap value $values {format %.2f [expr {$value / double($::dbu)}]} }
puts "PLL at [um_list $pll_box] um, halo of $pll_halo um at [um_list $halo] um, die [um_list [box_of $die]] um"

# Check that the whole halo lies inside the die
# Each figure is how far the halo stays inside that die edge, negative where it leaves the die.
set die_box [box_of $die]
set margins [list \
  west [expr {[lindex $halo 0] - [lindex $die_box 0]}] south [expr {[lindex $halo 1] - [lindex $die_box 1]}] \
  east [expr {[lindex $die_box 2] - [lindex $halo 2]}] north [expr {[lindex $die_box 3] - [lindex $halo 3]}]]
set outside {}
set margin_text {}
foreach {edge margin} $margins {
  if {$margin < 0} { lappend outside $edge }
  lappend margin_text [format "%s %.2f" $edge [expr {$margin / double($dbu)}]]
}
verdict "halo inside the die" [expr {[llength $outside] == 0}] \
  "[join $margin_text {, }] um inside the edges[expr {[llength $outside] ? ", outside at $outside" : ""}]"

# Check that no cell stands in the halo
set inside {}
foreach inst [$block getInsts] {
  if {$inst ne $pll && [overlaps [box_of [$inst getBBox]] $halo]} { lappend inside [$inst getName] }
}
verdict "cells in the halo" [expr {[llength $inside] == 0}] "[llength $inside] instances[expr {[llength $inside] ? ", [lrange $inside 0 4]" : ""}]"

# Check that no met1 to met4 shape of the top lies over the PLL or its halo
set by_layer [dict create]
set nets_inside {}
set wired_nets 0
foreach net [$block getNets] {
  set shapes [net_shapes $net]
  if {[llength $shapes]} { incr wired_nets }
  foreach shape $shapes {
    lassign $shape layer box
    if {$layer in $halo_layers && [overlaps $box $halo]} {
      dict incr by_layer $layer
      lappend nets_inside [$net getName]
    }
  }
}
if {$wired_nets == 0} { error "PLL layout check: the DEF holds no wiring" }
set nets_inside [lsort -unique $nets_inside]
verdict "met1 to met4 in the halo" [expr {[dict size $by_layer] == 0}] \
  "[expr {[dict size $by_layer] ? $by_layer : 0}] shapes of [llength $nets_inside] nets[expr {[llength $nets_inside] ? ", [lrange $nets_inside 0 4]" : ""}], $wired_nets nets searched"

# Check that the core grid stays off the PLL
foreach net_name $core_nets {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { error "PLL layout check: no net $net_name" }
  set over 0
  foreach shape [net_shapes $net] {
    if {[overlaps [lindex $shape 1] $pll_box]} { incr over }
  }
  verdict "$net_name over the PLL" [expr {$over == 0}] "$over shapes"
}

# Check each PLL supply from its north pins to the PLL's own pin on met5
foreach net_name $pll_nets {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { error "PLL layout check: no net $net_name" }

  # Collect the pins at the die edge and on the PLL
  set ends {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set ok [expr {[[$box getTechLayer] getName] eq $feed_layer && [$box yMax] == [$die yMax]}]
        verdict "$net_name pin [$bterm getName]" $ok [format "%s at %.2f %.2f" [[$box getTechLayer] getName] \
          [expr {[$box xMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
        lappend ends [list "pin [$bterm getName]" [box_of $box]]
      }
    }
  }
  set others {}
  set pll_pin "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $pll && [[$iterm getMTerm] getName] eq $net_name} {
      set pll_pin $iterm
    } else {
      lappend others "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  verdict "$net_name loads" [expr {$pll_pin ne "NULL" && [llength $others] == 0}] \
    "[expr {$pll_pin eq "NULL" ? "PLL pin not on the net" : "PLL pin"}], [llength $others] other pins[expr {[llength $others] ? ", [lrange $others 0 4]" : ""}]"
  if {$pll_pin eq "NULL" || [llength $ends] == 0} continue
  lappend ends [list "$pll_instance/$net_name" [box_of [$pll_pin getBBox]]]

  # Join the met5 shapes that touch, starting from the PLL's pin
  set feed {}
  set lower 0
  foreach shape [net_shapes $net] {
    if {[lindex $shape 0] eq $feed_layer} {
      lappend feed [lindex $shape 1]
    } else {
      incr lower
    }
  }
  set reached [list [lindex $ends end 1]]
  set left $feed
  set grown 1
  while {$grown} {
    set grown 0
    set rest {}
    foreach box $left {
      set joined 0
      foreach seen $reached {
        if {[touches $box $seen]} { set joined 1; break }
      }
      if {$joined} {
        lappend reached $box
        set grown 1
      } else {
        lappend rest $box
      }
    }
    set left $rest
  }
  set open {}
  foreach end [lrange $ends 0 end-1] {
    set joined 0
    foreach box $reached {
      if {[touches [lindex $end 1] $box]} { set joined 1; break }
    }
    if {!$joined} { lappend open [lindex $end 0] }
  }
  verdict "$net_name on $feed_layer" [expr {[llength $feed] > 0 && [llength $open] == 0 && $lower == 0}] \
    "[llength $feed] $feed_layer shapes, [expr {[llength $reached] - 1}] joined to the PLL pin, [llength $open] edge pins apart, $lower shapes on other layers"
}

puts "PLL layout check: [expr {$failed ? "FAIL" : "PASS"}]"
if {$failed} { exit 1 }
