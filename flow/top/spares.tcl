# Top level spare cell groups

source [file join [file dirname [info script]] .. common spares.tcl]
spare_plan_init

# Measure the macros
set partition_boxes {}
set sram_boxes {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name eq $partition_master} {
    lappend partition_boxes [$inst getBBox]
  } elseif {$master_name eq $sram_master} {
    lappend sram_boxes [$inst getBBox]
  }
}
set half_height [expr {[[$block getDieArea] yMax] / 2}]
set north_partition_top [tcl::mathfunc::max {*}[lmap box $partition_boxes {$box yMax}]]
set south_partition_bottom [tcl::mathfunc::min {*}[lmap box $partition_boxes {$box yMin}]]
set north_sram_bottom [tcl::mathfunc::min {*}[lmap box $sram_boxes {expr {[$box yMin] > $half_height ? [$box yMin] : [continue]}}]]
set north_sram_top [tcl::mathfunc::max {*}[lmap box $sram_boxes {$box yMax}]]
set south_sram_top [tcl::mathfunc::max {*}[lmap box $sram_boxes {expr {[$box yMax] < $half_height ? [$box yMax] : [continue]}}]]
set south_sram_bottom [tcl::mathfunc::min {*}[lmap box $sram_boxes {$box yMin}]]

# Name the part of the floorplan that holds a point
proc top_label {x y} {
  global block north_partition_top south_partition_bottom north_sram_bottom north_sram_top south_sram_top
  global south_sram_bottom outer_west outer_east partition_west partition_east sram_west sram_east
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        return [string map {_region ""} [$region getName]]
      }
    }
  }
  if {$x < $outer_west} { return "west region" }
  if {$x > $outer_east} { return "east region" }
  if {$y > $north_sram_top} { return "north edge strip" }
  if {$y < $south_sram_bottom} { return "south edge strip" }
  if {$y > $north_partition_top && $y < $north_sram_bottom} { return "north SRAM channel" }
  if {$y > $south_sram_top && $y < $south_partition_bottom} { return "south SRAM channel" }
  if {$y >= $north_sram_bottom || $y <= $south_sram_top} {
    if {$x < $sram_west} { return "west region" }
    if {$x > $sram_east} { return "east region" }
    return [expr {$y >= $north_sram_bottom ? "north SRAM row" : "south SRAM row"}]
  }
  if {$x < $partition_west} { return "west spare width" }
  if {$x > $partition_east} { return "east spare width" }
  return "center channel"
}

# Put a group in each landing region
proc box_middle {region} {
  set box [lindex [$region getBoundaries] 0]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set channel_groups {north {} south {}}
foreach {name side} $landing_partitions {
  lassign [box_middle [$block findRegion ${name}_landing_region]] x y
  set center [spare_plan_group $x $y [top_label $x $y]]
  if {![llength $center]} {
    error "no place for a spare group in the landing region of $name"
  }
  dict lappend channel_groups $side [lindex $center 0]
}

# Fill both SRAM channels with groups at most one step apart
# The channels' ends count as half a step from a group.
set step [expr {round($spare_channel_step * $dbu)}]
foreach side {north south} {
  set y [expr {$side eq "north" ? ($north_partition_top + $north_sram_bottom) / 2 : ($south_sram_top + $south_partition_bottom) / 2}]
  set anchors [lsort -integer [list [expr {$partition_west - $step / 2}] {*}[dict get $channel_groups $side] \
    [expr {$partition_east + $step / 2}]]]
  foreach west [lrange $anchors 0 end-1] east [lrange $anchors 1 end] {
    set count [expr {int(ceil(double($east - $west) / $step)) - 1}]
    for {set i 1} {$i <= $count} {incr i} {
      set x [expr {$west + ($east - $west) * $i / ($count + 1)}]
      if {![llength [spare_plan_group $x $y "$side SRAM channel"]]} {
        error [format "no place for a spare group in the %s SRAM channel at %.1f um" $side [expr {$x / double($dbu)}]]
      }
    }
  }
}

# Cover the rest of the top's logic, and every site of the west and east regions and the edge strips
# The registers of these regions moved up to 130 um after this stage, when
# the tree was built and the regions released.
set core [$block getCoreArea]
set step [expr {round($spare_bin * $dbu)}]
set area {}
for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
  for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax]} {incr y $step} {
    if {$x >= $outer_west && $x <= $outer_east && $y >= $south_sram_bottom && $y <= $north_sram_top} continue
    if {[spare_row_of $x $y] >= 0} { lappend area [list $x $y] }
  }
}
if {[catch {spare_cover [spare_function_cells] $spare_radius $spare_bin top_label $area} message]} {
  if {![string match "spare groups leave cells beyond*" $message]} { error $message }

  # Give a group of its own to each cell that the cover can't reach
  # Global placement can leave a cell over a macro, where it counts at the
  # nearest end of a row. Where the bin of that point lies over the macro,
  # no place that the cover weighs reaches it.
  set limit [expr {round($spare_radius * $dbu)}]
  foreach point [concat [lmap inst [spare_function_cells] {spare_point $inst}] $area] {
    lassign $point x y
    set near 0
    foreach group $spare_plan {
      if {abs($x - [lindex $group 0]) + abs($y - [lindex $group 1]) <= $limit} { set near 1; break }
    }
    if {$near} continue
    if {![llength [spare_plan_group $x $y [top_label $x $y]]]} {
      error [format "no place for a spare group at %.1f %.1f" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    puts [format "spare cover: group of its own for the point at %.1f %.1f" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  spare_cover [spare_function_cells] $spare_radius $spare_bin top_label $area
}

# Add a group to each port-0 station that the cover left without one
foreach {station sram} $port0_stations {
  set region [$block findRegion ${station}_region]
  set box [lindex [$region getBoundaries] 0]
  set inside 0
  foreach group $spare_plan {
    lassign $group x y
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} { set inside 1 }
  }
  if {$inside} continue
  lassign [box_middle $region] x y
  if {![llength [spare_plan_group $x $y [top_label $x $y]]]} {
    error "no place for a spare group at $station"
  }
}

# Name the region of spare groups that holds a point
# The regions follow the floorplan's table of groups. The spare widths
# beside the partitions join the west and east regions, and so do the rows
# beyond the ends of the SRAM rows where the partitions are the wider. The
# center channel, which holds no group, is a region of its own.
proc top_spare_region {x y} {
  global north_partition_top south_partition_bottom north_sram_bottom north_sram_top south_sram_top
  global south_sram_bottom outer_west outer_east partition_west partition_east sram_west sram_east
  if {$x < $outer_west} { return west }
  if {$x > $outer_east} { return east }
  if {$y > $north_sram_top} { return north_strip }
  if {$y < $south_sram_bottom} { return south_strip }
  if {$y >= $north_sram_bottom || $y <= $south_sram_top} {
    if {$x < $sram_west} { return west }
    if {$x > $sram_east} { return east }
    return [expr {$y >= $north_sram_bottom ? "north_gaps" : "south_gaps"}]
  }
  if {$y >= $north_partition_top} { return north_channel }
  if {$y <= $south_partition_bottom} { return south_channel }
  if {$x < $partition_west} { return west }
  if {$x > $partition_east} { return east }
  return center_channel
}

# Build the groups on the scan enable and the free clocks of their nearest registers
set registers {}
foreach inst [spare_function_cells] {
  if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm GCLK] eq "NULL"} { lappend registers $inst }
}
set spare_table [spare_build [[$block findBTerm $scan_enable_port] getNet] $registers top_spare_region]
spare_hold $spare_table

file mkdir $build_dir/reports
spare_report $spare_table $build_dir/reports/spares.txt
spare_write_regions $build_dir/reports/spare_regions.txt
spare_reach
