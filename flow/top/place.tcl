# Top level placement

source [file join [file dirname [info script]] load.tcl]
load_stage 2_pdn

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set_dont_use $dont_use_cells

# Swap the flops for scan flops
source [file join [file dirname [info script]] scan_swap.tcl]

# Place the core clock mux at the PLL's output, just outside the halo
# The trunk of clk_core starts there, so the mux is fixed before the placer runs.
set pll [$block findInst $pll_instance]
set pll_output [$pll findITerm clk_out]
set mux ""
foreach load [[$pll_output getNet] getITerms] {
  if {[$load isInputSignal] && [[$load getInst] getName] ne $pll_instance} {
    set mux [$load getInst]
  }
}
if {$mux eq ""} {
  error "no cell found on the PLL output"
}
set pll_box [$pll getBBox]
set pin_box [$pll_output getBBox]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set core [$block getCoreArea]
set mux_x [expr {[$core xMin] + int(ceil(double([$pll_box xMax] + round(($pll_halo + $clock_mux_clearance) * $dbu) - [$core xMin]) / $site_width)) * $site_width}]
set mux_y [expr {[$core yMin] + int(floor(double([$pin_box yMin] - [$core yMin]) / $row_height)) * $row_height}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] == $mux_y && [$box xMin] <= $mux_x && [$box xMax] > $mux_x} {
    $mux setOrient [$row getOrient]
  }
}
$mux setLocation $mux_x $mux_y
$mux setPlacementStatus FIRM
puts [format "clock mux %s at %.2f %.2f" [$mux getName] [expr {$mux_x / double($dbu)}] [expr {$mux_y / double($dbu)}]]

# Keep the top's own registers in their regions
# Synthesis names only registers after their units, so the groups hold
# registers and the logic between them follows by wire length.
set partition_xs {}
set sram_xs {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name eq $partition_master} {
    lappend partition_xs [[$inst getBBox] xMin] [[$inst getBBox] xMax]
  } elseif {$master_name eq $sram_master} {
    lappend sram_xs [[$inst getBBox] xMin] [[$inst getBBox] xMax]
  }
}
set partition_west [tcl::mathfunc::min {*}$partition_xs]
set partition_east [tcl::mathfunc::max {*}$partition_xs]
set sram_west [tcl::mathfunc::min {*}$sram_xs]
set sram_east [tcl::mathfunc::max {*}$sram_xs]

# Find the sides from the outer edges of the SRAM rows and the partitions together
# The west and east regions lie beyond both. The spare widths beside the
# partitions lie under the SRAM rows where those are wider, and have no width
# where the partitions are.
set outer_west [expr {min($sram_west, $partition_west)}]
set outer_east [expr {max($sram_east, $partition_east)}]
set side_x [dict create \
  west [list [$core xMin] $outer_west] \
  west_spare [list $outer_west $partition_west] \
  east_spare [list $partition_east $outer_east] \
  east [list $outer_east [$core xMax]]]
set die_height [[$block getDieArea] yMax]

# Snap a box edge onto the site or row grid, inwards
proc on_sites {x direction} {
  set origin [$::core xMin]
  set steps [expr {double($x - $origin) / $::site_width}]
  expr {$origin + int($direction eq "up" ? ceil($steps) : floor($steps)) * $::site_width}
}
proc on_rows {y direction} {
  set origin [$::core yMin]
  set steps [expr {double($y - $origin) / $::row_height}]
  expr {$origin + int($direction eq "up" ? ceil($steps) : floor($steps)) * $::row_height}
}

# Stop where a region of registers has no row to place them on
proc require_rows {name x1 y1 x2 y2 members} {
  set sites 0
  if {$x2 > $x1 && $y2 > $y1} {
    foreach row [$::block getRows] {
      set box [$row getBBox]
      set width [expr {min($x2, [$box xMax]) - max($x1, [$box xMin])}]
      if {$width > 0 && [$box yMin] >= $y1 && [$box yMax] <= $y2} {
        incr sites [expr {$width / $::site_width}]
      }
    }
  }
  if {$members > 0 && $sites == 0} {
    error [format "the %s region %.2f %.2f %.2f %.2f holds %d cells and lies on no row" $name \
      [expr {$x1 / double($::dbu)}] [expr {$y1 / double($::dbu)}] [expr {$x2 / double($::dbu)}] [expr {$y2 / double($::dbu)}] $members]
  }
  return $sites
}

# Land the west partitions' contributions at the middle channel's ends
# Their output pins drive little wire, and the center channel east of the
# middle channel carries the sample and phase into u_harm1 and u_harm3. The
# landing registers of u_harm0 sit in the north SRAM channel and those of
# u_harm2 in the south one, where the middle channel opens into them. The
# south one also takes the bay between the south SRAMs below it, since the
# phase feeds of u_harm1 and u_harm3 stand there too.
set middle_x [expr {($partition_west + $partition_east) / 2}]
set landing_half_width [expr {round($landing_width / 2 * $dbu)}]
foreach {name side} $landing_partitions {
  set partition [$block findInst $name]
  set box [$partition getBBox]
  set sram_channel_height [expr {round($sram_channel * $dbu)}]
  if {$side eq "north"} {
    set y1 [$box yMax]
    set y2 [expr {[$box yMax] + $sram_channel_height}]
  } else {
    set y1 [expr {[$box yMin] - $sram_channel_height - round($landing_bay_depth * $dbu)}]
    set y2 [$box yMin]
  }
  set x1 [on_sites [expr {$middle_x - $landing_half_width}] up]
  set x2 [on_sites [expr {$middle_x + $landing_half_width}] down]
  foreach inst [$block getInsts] {
    set other [$inst getBBox]
    if {[[$inst getMaster] getName] eq $sram_master && [$other xMax] > $x1 && [$other xMin] < $x2 && [$other yMax] > $y1 && [$other yMin] < $y2} {
      error "the landing region of $name reaches [$inst getName]"
    }
  }
  set y1 [on_rows $y1 up]
  set y2 [on_rows $y2 down]
  set region [odb::dbRegion_create $block ${name}_landing_region]
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region ${name}_landing_group]
  set members 0
  foreach iterm [$partition getITerms] {
    if {![$iterm isOutputSignal] || ![string match "contrib_*" [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && [[$load getMTerm] getName] eq "D"} {
        $group addInst [$load getInst]
        incr members
      }
    }
  }
  require_rows ${name}_landing $x1 $y1 $x2 $y2 $members
  puts [format "%s landing region %.0f-%.0f x %.0f-%.0f: %d registers" $name [expr {$x1 / double($dbu)}] [expr {$x2 / double($dbu)}] [expr {$y1 / double($dbu)}] [expr {$y2 / double($dbu)}] $members]
}

# Each register joins the first group whose pattern it matches
# The legalizer gives each site to one region alone, so regions on the same
# side must not nest: the spare width beside the partitions is a side of its
# own. A side may come with the shares of its width that the region takes,
# west to east.
foreach {name side bottom top patterns} $region_groups {
  lassign [dict get $side_x [lindex $side 0]] x1 x2
  if {[llength $side] == 3} {
    lassign $side side_name west_share east_share
    lassign [list [expr {round($x1 + ($x2 - $x1) * $west_share)}] [expr {round($x1 + ($x2 - $x1) * $east_share)}]] x1 x2
  }
  set x1 [on_sites $x1 up]
  set x2 [on_sites $x2 down]
  set y1 [on_rows [expr {max([$core yMin], $bottom * $die_height)}] up]
  set y2 [on_rows [expr {min([$core yMax], $top * $die_height)}] down]
  set region [odb::dbRegion_create $block ${name}_region]
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region ${name}_group]
  set members 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL"} continue
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  require_rows $name $x1 $y1 $x2 $y2 $members
  puts [format "%s region on the %s, %.0f to %.0f um high: %d registers" $name $side [expr {$y1 / double($dbu)}] [expr {$y2 / double($dbu)}] $members]
}

# Keep each port-0 station in the edge strip in front of its SRAM
# The region spans the strip's rows over the SRAM's port-0 pins, so that every
# pin register stands within a few tens of um of its pin.
set core_y1 [$core yMin]
set core_y2 [$core yMax]
lassign [station_span] span_x1 span_x2
foreach {station sram} $port0_stations {
  set box ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master && [string match "${sram}*" [$inst getName]]} { set box [$inst getBBox] }
  }
  if {$box eq ""} { error "no SRAM $sram" }
  set x1 [on_sites [expr {max([$core xMin], [$box xMin] + round($span_x1 * $dbu))}] up]
  set x2 [on_sites [expr {[$box xMin] + round($span_x2 * $dbu)}] down]
  if {[$box yMin] > $die_height / 2} {
    set y1 [on_rows [expr {[$box yMax] + round((2.0 + $station_clear_rows * $row_height / double($dbu)) * $dbu)}] up]
    set y2 $core_y2
  } else {
    set y1 $core_y1
    set y2 [on_rows [expr {[$box yMin] - round((2.0 + $station_clear_rows * $row_height / double($dbu)) * $dbu)}] down]
  }
  set region [odb::dbRegion_create $block ${station}_region]
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region ${station}_group]
  set members 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] eq "NULL" && [string match "${station}.*" [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  if {$members == 0} {
    error "no registers of $station found"
  }

  # Add the logic that serves this station alone
  # Synthesis names only the registers, and the placer put a station's read
  # data multiplexers 200 um east of it, between its SRAM's pins and its
  # registers, which doubled the wires along the strip. A logic cell joins
  # when every load of its output is already a member.
  set grown 1
  while {$grown} {
    set grown 0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} continue
      set clocked 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isClocked]} { set clocked 1 }
      }
      if {$clocked} continue
      set outputs 0
      set own 1
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        incr outputs
        if {[llength [[$iterm getNet] getBTerms]]} { set own 0 }
        foreach load [[$iterm getNet] getITerms] {
          if {[$load isInputSignal] && [[$load getInst] getGroup] ne $group} { set own 0 }
        }
      }
      if {$outputs > 0 && $own} {
        $group addInst $inst
        incr members
        set grown 1
      }
    }
  }
  require_rows $station $x1 $y1 $x2 $y2 $members
  puts [format "%s region %.0f-%.0f x %.0f-%.0f: %d registers" $station [expr {$x1 / double($dbu)}] [expr {$x2 / double($dbu)}] [expr {$y1 / double($dbu)}] [expr {$y2 / double($dbu)}] $members]
}

# Drive the partition inputs from buffers at the center channel's ends
# The channels have no rows, so a net into a partition can't be repeated on
# its way, and one strong buffer at a channel's end drives each bus to its
# pins. The west end feeds every input of u_harm0 and u_harm2. The east end
# feeds the schedule of u_harm1 and u_harm3, which would otherwise pass the
# contributions of u_harm0 and u_harm2 where those turn into the middle
# channel. The sample and phase pins of u_harm1 and u_harm3 lie at their
# west ends, next to the middle channel, so buffers in the landing regions
# at the middle channel's ends feed them. Repair leaves these nets to the
# router, and repeats the feeds to the buffers where rows are.
set north_bottom {}
set south_top {}
foreach name $partition_instances {
  set box [[$block findInst $name] getBBox]
  if {[$box yMin] > [[$block getDieArea] yMax] / 2} { lappend north_bottom [$box yMin] } else { lappend south_top [$box yMax] }
}
set channel_y [expr {([tcl::mathfunc::min {*}$north_bottom] + [tcl::mathfunc::max {*}$south_top]) / 2}]
set setback [expr {round($broadcast_buffer_setback * $dbu)}]
set feed_ends [dict create \
  west [list [expr {$partition_west - $setback}] $channel_y [$block findGroup broadcast_group]] \
  east [list [expr {$partition_east + $setback}] $channel_y [$block findGroup landing_group]]]
foreach {name side} $landing_partitions {
  set box [lindex [[$block findRegion ${name}_landing_region] getBoundaries] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict set feed_ends middle_$side [list $x $y [$block findGroup ${name}_landing_group]]
}
set broadcast_loads [dict create]
set chained_buffers {}
foreach name $partition_instances {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq "" || [[$driver getMaster] isBlock] || [[$iterm getMTerm] getName] eq "clk"} continue
    set end ""
    foreach {partition patterns feed} $broadcast_feeds {
      if {![string match $partition $name]} continue
      foreach pattern $patterns {
        if {$end eq "" && [string match $pattern [[$iterm getMTerm] getName]]} { set end $feed }
      }
    }
    if {$end eq ""} {
      error "no feed for $name/[[$iterm getMTerm] getName]"
    }
    if {$end eq "none"} continue
    dict lappend broadcast_loads [list [$net getName] $end] $iterm
  }
}
set count 0
set fed [dict create west 0 east 0]
dict for {key loads} $broadcast_loads {
  lassign $key net_name end
  lassign [dict get $feed_ends $end] x y group
  dict incr fed $end
  set buffer [odb::dbInst_create $block [$db findMaster $broadcast_buffer] "broadcast_buffer_$count"]
  set output [odb::dbNet_create $block "broadcast_net_$count"]
  [$buffer findITerm A] connect [$block findNet $net_name]
  [$buffer findITerm X] connect $output
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $group addInst $buffer
  set_dont_touch [$output getName]
  if {$end in {east middle_south}} {
    lappend chained_buffers $buffer $end
  }
  incr count
}
global_connect
puts "partition inputs: $count nets driven from $broadcast_buffer, by feed: $fed"

# Repeat the feeds of the east end and the middle channel along the south SRAM channel
# Left to repair, their repeaters lay on a straight line over the partitions
# and were legalized into the north SRAM channel, where they crowded the
# configuration and scan pins of u_harm0 and u_harm1. Here each feed gets a
# repeater at stations evenly spaced along the south SRAM channel, which
# carries less, from the west spare width to the east spare width, or to the
# middle channel for the feeds that enter it there. The repeaters stay fixed
# through global placement and are legalized after it.
set south_partition_y [tcl::mathfunc::min {*}[lmap name $partition_instances {[[$block findInst $name] getBBox] yMin}]]
set south_sram_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master && [[$inst getBBox] yMax] < $south_partition_y} {
    set south_sram_top [expr {max($south_sram_top, [[$inst getBBox] yMax])}]
  }
}
set feed_y1 [on_rows [expr {$south_sram_top + round(2.0 * $dbu)}] up]
set feed_y2 [on_rows [expr {$south_partition_y - round(2.0 * $dbu)}] down]
set feed_x1 [expr {($outer_west + $partition_west) / 2}]
set feed_x2 [expr {($partition_east + $outer_east) / 2}]
set hops [expr {int(ceil(double($feed_x2 - $feed_x1) / ($feed_repeater_step * $dbu)))}]
set repeater_master [$db findMaster $feed_repeater]
set repeater_width [$repeater_master getWidth]
set rows_per_column [expr {($feed_y2 - $feed_y1) / $row_height}]
set feed_repeaters {}
set feeds 0
set index 0
foreach {buffer end} $chained_buffers {
  set last_x [expr {$end eq "east" ? $feed_x2 : $middle_x - $landing_half_width}]
  set input [[$buffer findITerm A] getNet]
  set previous $input
  set column [expr {$index / $rows_per_column}]
  set y [expr {$feed_y1 + ($index % $rows_per_column) * $row_height}]
  for {set station 0} {$station <= $hops} {incr station} {
    set center [expr {$feed_x1 + ($feed_x2 - $feed_x1) * $station / $hops}]
    if {$center > $last_x} break
    set repeater [odb::dbInst_create $block $repeater_master "east_feed_repeater_${station}_$index"]
    set net [odb::dbNet_create $block "east_feed_net_${station}_$index"]
    [$repeater findITerm A] connect $previous
    [$repeater findITerm X] connect $net
    $repeater setLocation [on_sites [expr {$center + ($column - 1) * 2 * $repeater_width}] down] $y
    $repeater setPlacementStatus FIRM
    lappend feed_repeaters $repeater
    set previous $net
  }
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $previous
  incr feeds
  incr index
}
foreach net [$block getNets] {
  if {[string match east_feed_net_* [$net getName]]} {
    set_dont_touch [$net getName]
  }
}

# Keep the repeaters at the size that their hops need
# Timing repair sizes every cell for area on paths that pass, and one
# repeater taken down to buf_4 drove its 480 um hop at 0.525 ns of slew at
# ss_100C_1v60, over the 0.5 ns limit.
foreach repeater $feed_repeaters {
  set_dont_touch [get_cells [$repeater getName]]
}
global_connect
puts [format "chained feeds: %d nets, %d repeaters along the south SRAM channel" $feeds [llength $feed_repeaters]]

# Find the core reset's two nets
# The asynchronous net (core_rst_n with the lock term) clears the
# synchronizer and reaches every unit's own synchronizer at its test bypass
# mux, since synthesis folds the top synchronizer's bypass into those muxes.
# The synchronized net is the widest net driven from the last stage.
set reset_stage [$block findNet $core_reset_stage]
if {$reset_stage eq "NULL"} {
  error "no net $core_reset_stage"
}
set stage_driver ""
foreach iterm [$reset_stage getITerms] {
  if {[$iterm isOutputSignal]} { set stage_driver [$iterm getInst] }
}
set reset_nets [dict create]
foreach iterm [$stage_driver getITerms] {
  if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] eq "RESET_B"} {
    dict set reset_nets async [$iterm getNet]
  }
}
foreach iterm [$reset_stage getITerms] {
  if {![$iterm isInputSignal]} continue
  foreach output [[$iterm getInst] getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    if {![dict exists $reset_nets sync] || [llength [[$output getNet] getITerms]] > [llength [[dict get $reset_nets sync] getITerms]]} {
      dict set reset_nets sync [$output getNet]
    }
  }
}
foreach kind {async sync} {
  if {![dict exists $reset_nets $kind]} { error "no $kind core reset net at $core_reset_stage" }
}

# Pins of a reset net that belong to a unit
# A pin counts where its cell is the unit's own, or where its cell is no
# register and drives the unit's cells alone, as the folded bypass muxes do.
proc unit_reset_loads {net unit} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match "${unit}.*" [$inst getName]]} {
      lappend loads $iterm
      continue
    }
    if {[$inst findITerm CLK] ne "NULL" || [[$inst getMaster] isBlock]} continue
    set own 0
    set other 0
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      foreach load [[$output getNet] getITerms] {
        if {![$load isInputSignal]} continue
        if {[string match "${unit}.*" [[$load getInst] getName]]} { incr own } else { incr other }
      }
    }
    if {$own && !$other} { lappend loads $iterm }
  }
  return $loads
}

# Feed the core reset to the stations and the summer along planned lines
# Left to repair, the asynchronous net crossed the die through 35 buffers in
# series. Each line leaves the west region beside the reset's own registers,
# runs up or down the west region and along an edge strip, and stops at each
# unit's region, whose reset loads it drives from a repeater there. Between
# stops a repeater stands at least every feed_repeater_step. Both nets run
# along each line, their repeaters side by side. The west region's own loads
# and the partitions' pins stay on their nets for repair.
set reset_region [lindex [[$block findRegion $reset_feed_start_region] getBoundaries] 0]
set start_x [expr {[$reset_region xMax] - round($reset_feed_setback * $dbu)}]
set start_y [expr {([$reset_region yMin] + [$reset_region yMax]) / 2}]
set step [expr {round($feed_repeater_step * $dbu)}]
set reset_repeaters {}
foreach {line units} $reset_feeds {
  set previous $reset_nets
  set from [list $start_x $start_y]
  set vertical_first 1
  set index 0
  foreach {unit region_name} $units {
    set region [$block findRegion $region_name]
    if {$region eq "NULL"} { error "no region $region_name for $unit" }
    set box [lindex [$region getBoundaries] 0]
    set to [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    lassign $from x1 y1
    lassign $to x2 y2
    set corner [expr {$vertical_first ? [list $x1 $y2] : [list $x2 $y1]}]
    set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    set hops [expr {max(1, int(ceil(double($length) / $step)))}]
    set first [expr {$index == 0 ? 0 : 1}]
    for {set hop $first} {$hop <= $hops} {incr hop} {
      # Walk the distance along the line, the corner first
      set distance [expr {double($length) * $hop / $hops}]
      lassign $corner cx cy
      set leg [expr {abs($cx - $x1) + abs($cy - $y1)}]
      if {$distance <= $leg} {
        set share [expr {$leg ? $distance / $leg : 0.0}]
        set x [expr {round($x1 + ($cx - $x1) * $share)}]
        set y [expr {round($y1 + ($cy - $y1) * $share)}]
      } else {
        set rest [expr {$length - $leg}]
        set share [expr {$rest ? ($distance - $leg) / $rest : 0.0}]
        set x [expr {round($cx + ($x2 - $cx) * $share)}]
        set y [expr {round($cy + ($y2 - $cy) * $share)}]
      }
      set offset 0
      dict for {kind input} $previous {
        set repeater [odb::dbInst_create $block $repeater_master "reset_feed_${kind}_${line}_$index"]
        set net [odb::dbNet_create $block "reset_feed_net_${kind}_${line}_$index"]
        [$repeater findITerm A] connect $input
        [$repeater findITerm X] connect $net
        $repeater setLocation [on_sites [expr {min($x + $offset, [$core xMax] - $repeater_width)}] down] \
          [on_rows [expr {max([$core yMin], min($y, [$core yMax] - $row_height))}] down]
        $repeater setPlacementStatus FIRM
        lappend reset_repeaters $repeater
        dict set previous $kind $net
        incr offset $repeater_width
      }
      incr index
    }

    # Move the unit's reset loads onto the line
    dict for {kind net} $reset_nets {
      set loads [unit_reset_loads $net $unit]
      if {![llength $loads]} { error "no $kind reset loads of $unit on [$net getName]" }
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect [dict get $previous $kind]
      }
      puts [format "reset feed %s: %s, %d %s loads after %d repeaters" $line $unit [llength $loads] $kind $index]
    }
    set from $to
    set vertical_first 0
  }
}
foreach repeater $reset_repeaters {
  set_dont_touch [[[$repeater findITerm X] getNet] getName]
  set_dont_touch [get_cells [$repeater getName]]
}
global_connect
dict for {kind net} $reset_nets {
  puts [format "core reset, %s net %s: %d loads left to repair" $kind [$net getName] [llength [$net getITerms]]]
}
puts "core reset lines: [llength $reset_repeaters] repeaters"

# Leave the contributions to the router
# Their buffers belong at the partitions' output pins, inside the partitions.
set contribution_nets 0
foreach name $partition_instances {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm isOutputSignal] && [string match "contrib_*" [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      set_dont_touch [[$iterm getNet] getName]
      incr contribution_nets
    }
  }
}
puts "contribution nets left to the router: $contribution_nets"

# Spread the cells, timing-driven
global_placement -timing_driven -density $place_density -random_seed $place_seed
foreach repeater [concat $feed_repeaters $reset_repeaters] {
  $repeater setPlacementStatus PLACED
}

# Stand the ADC input registers at their pins on the west edge
# clk_out_west is tapped beside one of them, and from registers 200 um or
# more inside the west region its edge reached the pin 0.41 to 0.51 ns after
# theirs, against a window of 0.5 ns (run top_release).
set port_register_x [on_sites [expr {[$core xMin] + round($port_register_inset * $dbu)}] up]
set moved 0
foreach inst [$block getInsts] {
  if {![string match $port_register_pattern [$inst getName]]} continue
  # Follow the placer's buffers back to the port
  set net [[$inst findITerm D] getNet]
  for {set level 0} {$level < 4 && ![llength [$net getBTerms]]} {incr level} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [[$iterm getInst] findITerm A] ne "NULL"} {
        set net [[[$iterm getInst] findITerm A] getNet]
      }
    }
  }
  set bterms [$net getBTerms]
  if {![llength $bterms]} {
    error "port register [$inst getName] is not driven by a port through buffers"
  }
  set pin_box [[lindex $bterms 0] getBBox]
  set y [on_rows [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}] down]
  $inst setLocation $port_register_x $y
  incr moved
}
if {$moved == 0} {
  error "no port register like $port_register_pattern"
}
puts "port registers set at their pins: $moved"

# Add the spare cell groups
source [file join [file dirname [info script]] spares.tcl]

# Stitch the chains by location
source [file join [file dirname [info script]] scan_stitch.tcl]

# Buffer the ports and repair slew, capacitance and long wires
estimate_parasitics -placement
buffer_ports
repair_design_all
repair_tie_fanout -separation 2 $tie_cell/$tie_high_pin
repair_tie_fanout -separation 2 $tie_cell/$tie_low_pin

# Legalize
# Tie cells get a site of room on each side, where some neighbours break a
# diffusion spacing rule.
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement

# Repair setup at the slow corner and legalize again
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
detailed_placement
optimize_mirroring

check_placement -verbose

# Report setup at the slow corner
estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 3_place
