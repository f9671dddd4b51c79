# Top level floorplan

source [file join [file dirname [info script]] load.tcl]

# Read the views and the netlist
read_abstracts
read_views $corner
read_verilog $netlist
link_design $design
read_sdc $sdc_file
source $wire_rc_file

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double($::dbu)}] }
proc dbu {value} { return [expr {round($value * $::dbu)}] }
proc snap_up {value step} { return [expr {ceil($value / $step - 1e-9) * $step}] }
proc snap_down {value step} { return [expr {floor($value / $step + 1e-9) * $step}] }

# Find the macros by master and name
proc find_instance {pattern master_name} {
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match "*$pattern*" [$inst getName]]} {
      return $inst
    }
  }
  error "no instance of $master_name named like $pattern"
}
set pll [find_instance $pll_instance $pll_master]
set partition_objects [lmap name $partition_instances {find_instance $name $partition_master}]
foreach inst $partition_objects {
  puts "partition [$inst getName]"
}

# Measure the macros and the row grid
set partition_width [um [[[lindex $partition_objects 0] getMaster] getWidth]]
set partition_height [um [[[lindex $partition_objects 0] getMaster] getHeight]]
set sram_width [um [[[find_instance [lindex $sram_rows 1 0] $sram_master] getMaster] getWidth]]
set sram_height [um [[[find_instance [lindex $sram_rows 1 0] $sram_master] getMaster] getHeight]]
set pll_width [um [[$pll getMaster] getWidth]]
set pll_height [um [[$pll getMaster] getHeight]]
foreach lib [[ord::get_db] getLibs] {
  set site_object [$lib findSite $site]
  if {$site_object ne "NULL"} break
}
set site_width [um [$site_object getWidth]]
set row_height [um [$site_object getHeight]]
puts [format "partition %.2f x %.2f, SRAM %.2f x %.2f, PLL %.2f x %.2f, row %.2f, site %.2f" \
  $partition_width $partition_height $sram_width $sram_height $pll_width $pll_height $row_height $site_width]

# Derive the die from the macros and the regions
# Columns, west to east: west region, the span of the north SRAM row and the
# partitions, east region. The wider of the two sets the span. Where the
# SRAM row is wider, the partitions stand in it by partition_west_share and
# the spare width on either side of them takes the broadcast registers and
# the landing registers. Where the partitions are wider, the SRAM rows stand
# over them by sram_west_share. Rows,
# south to north: edge strip, SRAM row, SRAM channel, u_harm2/u_harm3, center
# channel, u_harm0/u_harm1, SRAM channel, SRAM row, edge strip. Each SRAM row
# moves outwards until its port-0 edge lies on the SRAM grid.
set margin_x [expr {$core_margin_sites * $site_width}]
set margin_y [expr {$core_margin_rows * $row_height}]
set center_channel_y [expr {$center_channel_rows * $row_height}]
set center_channel_x [expr {$center_channel_sites * $site_width}]
proc on_sram_grid {bottom direction} {
  global sram_height sram_grid sram_grid_offset
  set top [expr {$bottom + $sram_height - $sram_grid_offset}]
  if {$direction eq "up"} {
    set top [snap_up $top $sram_grid]
  } else {
    set top [snap_down $top $sram_grid]
  }
  return [expr {$top + $sram_grid_offset - $sram_height}]
}
proc port0_edge_on_sram_grid {bottom} {
  global sram_grid sram_grid_offset
  return [expr {[snap_up [expr {$bottom - $sram_grid_offset}] $sram_grid] + $sram_grid_offset}]
}
set south_sram_y [port0_edge_on_sram_grid $edge_strip]
set south_partition_y [expr {$margin_y + [snap_up [expr {$south_sram_y + $sram_height + $sram_channel - $margin_y}] $row_height]}]
set north_partition_y [expr {$south_partition_y + $partition_height + $center_channel_y}]
set north_sram_y [on_sram_grid [expr {$north_partition_y + $partition_height + $sram_channel}] up]
set core_rows [expr {int(ceil(($north_sram_y + $sram_height + $edge_strip - 2 * $margin_y) / $row_height - 1e-9))}]
set die_height [expr {$core_rows * $row_height + 2 * $margin_y}]
set sram_row_width [expr {3 * $sram_width + 2 * $sram_gap}]
set partition_row_width [expr {2 * $partition_width + $center_channel_x}]
set span_width [expr {max($sram_row_width, $partition_row_width)}]
set span_x [expr {$margin_x + [snap_up [expr {$west_region - $margin_x}] $site_width]}]
set west_partition_x [expr {$margin_x + [snap_down [expr {$span_x + ($span_width - $partition_row_width) * $partition_west_share - $margin_x}] $site_width]}]
set east_partition_x [expr {$west_partition_x + $partition_width + $center_channel_x}]
set core_sites [expr {int(ceil(($span_x + $span_width + $east_region - 2 * $margin_x) / $site_width - 1e-9))}]
set die_width [expr {$core_sites * $site_width + 2 * $margin_x}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
puts [format "die %.2f x %.2f um (%.2f:1), %d rows of %d sites" \
  $die_width $die_height [expr {$die_width / $die_height}] $core_rows $core_sites]

# Make tracks on every routing layer
make_tracks

# Place the partitions, interface edges facing the center channel
place_macro -macro_name [lindex $partition_instances 0] -location [list $west_partition_x $north_partition_y] -orientation R0 -exact
place_macro -macro_name [lindex $partition_instances 1] -location [list $east_partition_x $north_partition_y] -orientation R0 -exact
place_macro -macro_name [lindex $partition_instances 2] -location [list $west_partition_x $south_partition_y] -orientation MX -exact
place_macro -macro_name [lindex $partition_instances 3] -location [list $east_partition_x $south_partition_y] -orientation MX -exact

# Place the SRAMs, port 1 facing the partitions
# The SRAM row stands in the span by its share of the spare width, with a
# gap between neighbours for their side pins, and the frequency SRAM lies
# across the join of u_harm0 and u_harm1.
set join_x [expr {$west_partition_x + $partition_width + $center_channel_x / 2}]
set sram_row_x [expr {$margin_x + [snap_down [expr {$span_x + ($span_width - $sram_row_width) * $sram_west_share - $margin_x}] $site_width]}]
set sram_x [list \
  $sram_row_x \
  [expr {$sram_row_x + $sram_width + $sram_gap}] \
  [expr {$sram_row_x + 2 * ($sram_width + $sram_gap)}]]
if {[lindex $sram_x 1] >= $join_x || [lindex $sram_x 1] + $sram_width <= $join_x} {
  error "the frequency SRAM does not lie across the join of the partitions"
}
foreach {row names} $sram_rows {
  set y [expr {$row eq "north" ? $north_sram_y : $south_sram_y}]
  set orientation [expr {$row eq "north" ? "MX" : "R0"}]
  foreach name $names x $sram_x {
    if {$name eq ""} continue
    set inst [find_instance $name $sram_master]
    if {$x < $margin_x || $x + $sram_width > $die_width - $margin_x} {
      error [format "%s at %.2f does not fit in the core: widen the west or east region" $name $x]
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    puts [format "%s at %.2f %.2f %s, top edge %.2f" $name $x $y $orientation [expr {$y + $sram_height}]]
  }
}

# Place the PLL in the north-west corner, on the met5 track grid
# The PLL stands at least its halo's width from the west and north die edges,
# so that the whole halo lies inside the die.
set pll_x [snap_up $pll_halo $pll_track_pitch]
set pll_y [snap_down [expr {$die_height - $pll_halo - $pll_height}] $pll_track_pitch]
place_macro -macro_name [$pll getName] -location [list $pll_x $pll_y] -orientation R0 -exact
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# Keep the PLL halo free of cells and of met1 to met4
set halo_box [list \
  [dbu [expr {$pll_x - $pll_halo}]] \
  [dbu [expr {$pll_y - $pll_halo}]] \
  [dbu [expr {$pll_x + $pll_width + $pll_halo}]] \
  [dbu [expr {$pll_y + $pll_height + $pll_halo}]]]
lassign $halo_box halo_x1 halo_y1 halo_x2 halo_y2
if {$halo_x1 < 0 || $halo_y1 < 0 || $halo_x2 > [dbu $die_width] || $halo_y2 > [dbu $die_height]} {
  error [format "the PLL halo %.2f %.2f %.2f %.2f leaves the die" {*}[lmap v $halo_box {um $v}]]
}
set halo_blockage [odb::dbBlockage_create $block {*}$halo_box]
foreach layer_name $pll_halo_layers {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer_name] {*}$halo_box
}
puts [format "PLL at %.2f %.2f, halo %.2f %.2f %.2f %.2f, %.2f um inside the west edge and %.2f um inside the north edge" \
  $pll_x $pll_y {*}[lmap v $halo_box {um $v}] [um $halo_x1] [expr {$die_height - [um $halo_y2]}]]

# Cut rows out of a box
# tapcell cuts rows around macros by one margin for all, so the halo, which
# only the PLL has, and the plain channels are cut here.
proc cut_rows_in {x1 y1 x2 y2} {
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y1 || [$box yMin] >= $y2 || [$box xMax] <= $x1 || [$box xMin] >= $x2} continue
    set name [$row getName]
    set row_site [$row getSite]
    set orient [$row getOrient]
    set spacing [$row getSpacing]
    set y [$box yMin]
    set row_x1 [$box xMin]
    set row_x2 [$box xMax]
    odb::dbRow_destroy $row
    set east_start [expr {$row_x1 + int(ceil(double($x2 - $row_x1) / $spacing)) * $spacing}]
    set east_sites [expr {($row_x2 - $east_start) / $spacing}]
    if {$east_sites > 0} {
      odb::dbRow_create $::block ${name}_east $row_site $east_start $y $orient HORIZONTAL $east_sites $spacing
    }
    set west_sites [expr {($x1 - $row_x1) / $spacing}]
    if {$west_sites > 0} {
      odb::dbRow_create $::block ${name}_west $row_site $row_x1 $y $orient HORIZONTAL $west_sites $spacing
    }
  }
}
# The rows stop a little short of the halo, so that no cell's met1 comes within
# the spacing rule of the halo's routing blockage.
set row_clearance [dbu $pll_row_clearance]
cut_rows_in $halo_x1 [expr {$halo_y1 - $row_clearance}] [expr {$halo_x2 + $row_clearance}] $halo_y2

# Keep the channels between partitions plain
# With no rows the center and middle channels carry only wires, and met1 is
# free of rails there. Buffers in them took the tracks that the interface
# buses need (run top_first_placement).
cut_rows_in [dbu $west_partition_x] [dbu [expr {$south_partition_y + $partition_height}]] \
  [dbu [expr {$east_partition_x + $partition_width}]] [dbu $north_partition_y]
cut_rows_in [dbu [expr {$west_partition_x + $partition_width}]] [dbu $south_partition_y] \
  [dbu $east_partition_x] [dbu [expr {$north_partition_y + $partition_height}]]

# Keep a row clear in front of each SRAM row's port-0 edge
set sram_row_x1 [lindex $sram_x 0]
set sram_row_x2 [expr {[lindex $sram_x 2] + $sram_width}]
set north_strip_y1 [expr {$margin_y + [snap_up [expr {$north_sram_y + $sram_height - $margin_y}] $row_height] + $station_clear_rows * $row_height}]
set south_strip_y2 [expr {$margin_y + [snap_down [expr {$south_sram_y - $margin_y}] $row_height] - $station_clear_rows * $row_height}]
cut_rows_in [dbu $sram_row_x1] [dbu [expr {$north_sram_y + $sram_height}]] [dbu $sram_row_x2] [dbu $north_strip_y1]
cut_rows_in [dbu $sram_row_x1] [dbu $south_strip_y2] [dbu $sram_row_x2] [dbu $south_sram_y]

# Cut rows around the other macros and place taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -halo_width_x 2 -halo_width_y 2

# Keep the placer out of the SRAM gaps and channels
# Soft blockages leave them to buffers and repair: the gaps between north
# SRAMs with their side pins, and the SRAM channels with the breakpoint buses,
# but for the landing registers of the west partitions at the middle channel.
proc soft_blockage {x1 y1 x2 y2 what} {
  set blockage [odb::dbBlockage_create $::block [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]]
  $blockage setSoft
  puts [format "soft blockage over %s: %.2f %.2f %.2f %.2f" $what $x1 $y1 $x2 $y2]
}
set block_x1 $west_partition_x
set block_x2 [expr {$east_partition_x + $partition_width}]
soft_blockage [expr {[lindex $sram_x 0] + $sram_width}] $north_sram_y [lindex $sram_x 1] [expr {$north_sram_y + $sram_height}] "north SRAM gap west"
soft_blockage [expr {[lindex $sram_x 1] + $sram_width}] $north_sram_y [lindex $sram_x 2] [expr {$north_sram_y + $sram_height}] "north SRAM gap east"

# Keep the placer out of the edge strips but in front of the port-0 pins
# The stations' registers are placed there by region, and repair may put the
# ring bus's buffers anywhere in the strips.
set station_span [station_span]
set strip_boxes [list \
  north $north_strip_y1 [expr {$die_height - $margin_y}] \
  south $margin_y $south_strip_y2]
foreach {row y1 y2} $strip_boxes {
  set x $sram_row_x1
  foreach name [dict get $sram_rows $row] sram_left $sram_x {
    if {$name eq ""} continue
    lassign $station_span span_x1 span_x2
    set station_x1 [expr {max($sram_row_x1, $sram_left + $span_x1)}]
    if {$station_x1 > $x} {
      soft_blockage $x $y1 $station_x1 $y2 "$row edge strip"
    }
    set x [expr {$sram_left + $span_x2}]
  }
  if {$x < $sram_row_x2} {
    soft_blockage $x $y1 $sram_row_x2 $y2 "$row edge strip"
  }
}
set landing_x1 [expr {$join_x - $landing_width / 2}]
set landing_x2 [expr {$join_x + $landing_width / 2}]
foreach {x1 x2} [list $block_x1 $landing_x1 $landing_x2 $block_x2] {
  soft_blockage $x1 [expr {$north_partition_y + $partition_height}] $x2 $north_sram_y "north SRAM channel"
  soft_blockage $x1 [expr {$south_sram_y + $sram_height}] $x2 $south_partition_y "south SRAM channel"
}

# Limit routing to met1 to met5
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer

# Constrain the pins to their edge and stretch
set pin_spans [dict create \
  top [list [expr {[um $halo_x2] + $pin_span_margin}] [expr {[lindex $sram_x 0] - $pin_span_margin}]] \
  bottom [list $margin_x [expr {[lindex $sram_x 0] - $pin_span_margin}]] \
  left [list 0.0 $die_height] \
  right [list 0.0 $die_height]]
foreach {edge start end patterns} $pin_groups {
  lassign [dict get $pin_spans $edge] span_start span_end
  set length [expr {$span_end - $span_start}]
  set ports [get_ports $patterns]
  set names [lmap port $ports {get_full_name $port}]
  set region [format "%s:%.2f-%.2f" $edge [expr {$span_start + $start * $length}] [expr {$span_start + $end * $length}]]
  set_io_pin_constraint -pin_names $names -region $region
  puts "[llength $names] pins on $region"
}
place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer

# Report the utilization of the top's own area
# Cells, taps, SRAMs and PLL over the core less the partitions' outlines.
set own_area 0.0
set partition_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getName] eq $partition_master} {
    set partition_area [expr {$partition_area + $area}]
  } else {
    set own_area [expr {$own_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
puts [format "floorplan utilization %.1f%% (own area %.0f um2 over %.0f um2 of core less partitions)" \
  [expr {100.0 * $own_area / ($core_area - $partition_area)}] $own_area [expr {$core_area - $partition_area}]]

save_stage 1_floorplan
