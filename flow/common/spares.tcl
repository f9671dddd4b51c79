# Spare cell groups shared by both levels

# Group mix, in two rows of about equal width
# Each entry: cell without the kit prefix, count, row. The tie cell stands in
# the second row with a free site on each side, where some neighbours break
# the NPC spacing rule.
set spare_prefix sky130_fd_sc_hd__
set spare_mix {
  sdfrtp_1 2 0
  nand2_2  2 0
  inv_2    2 0
  nor2_2   2 1
  and2_2   1 1
  or2_2    1 1
  xor2_1   1 1
  tie      1 1
  mux2_2   1 1
  a21oi_2  1 1
  o21ai_2  1 1
  buf_4    1 1
}
set spare_tie_master conb_1
set spare_flop sdfrtp_1
set spare_gate_master sdlclkp_2

# Cells that the groups are measured against
# Repeaters, clock cells, taps, ties, fill, diodes and blocks are left out.
set spare_ignored_masters {*__buf_* *__clkbuf_* *__dlygate* *__clkdlybuf* *__dlymetal* *__clkinv* *__tap*
  *__fill_* *__decap_* *__diode_* *__conb_*}

# Center of an instance's box
proc spare_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Center of a function cell, or the nearest point of a row where global
# placement left it off the rows, as legalization will move it there
proc spare_point {inst} {
  global spare_rows
  lassign [spare_center $inst] x y
  if {[spare_row_of $x $y] >= 0} { return [list $x $y] }
  set best ""
  foreach index [array names spare_rows] {
    lassign $spare_rows($index) x1 x2 row_y
    set near_x [expr {min(max($x, $x1), $x2)}]
    set near_y [expr {$row_y + $::spare_row_height / 2}]
    set distance [expr {abs($near_x - $x) + abs($near_y - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set point [list $near_x $near_y]
    }
  }
  return $point
}

# Registers and gates of the function
proc spare_function_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [string match spare_* [$inst getName]]} continue
    set ignored 0
    foreach pattern $::spare_ignored_masters {
      if {[string match $pattern [$master getName]]} { set ignored 1; break }
    }
    if {$ignored} continue
    lappend cells $inst
  }
  return $cells
}

# Rows and their occupied stretches
# A stretch is taken by a macro and its halo, a hard blockage, or a cell that
# is not free to move (taps, fixed and firm cells). Global placement leaves
# the other cells where legalization will move them anyway.
proc spare_rows_init {} {
  global spare_rows spare_row_at
  set block [ord::get_db_block]
  array unset spare_rows
  array unset spare_row_at
  set index 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set spare_rows($index) [list [$box xMin] [$box xMax] [$box yMin] [$row getOrient] {}]
    dict lappend spare_row_at [$box yMin] $index
    incr index
  }
  set boxes {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set box [$inst getBBox]
      set halo [$inst getHalo]
      if {$halo ne "NULL"} {
        lappend boxes [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
          [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
      } else {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    } elseif {[$inst isFixed] || [$inst getPlacementStatus] eq "FIRM" || [string match *__tap* [$master getName]]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set origin [$::spare_core yMin]
    set y [expr {$origin + int(floor(double($y1 - $origin) / $::spare_row_height)) * $::spare_row_height}]
    for {} {$y < $y2} {incr y $::spare_row_height} {
      if {![dict exists $spare_row_at $y]} continue
      foreach index [dict get $spare_row_at $y] {
        lassign $spare_rows($index) row_x1 row_x2
        if {$x1 < $row_x2 && $x2 > $row_x1} {
          lset spare_rows($index) 4 [concat [lindex $spare_rows($index) 4] [list [list $x1 $x2]]]
        }
      }
    }
  }
}

# Row whose sites hold a point, or -1
proc spare_row_of {x y} {
  global spare_rows spare_row_at
  set row_y [expr {[$::spare_core yMin] + int(floor(double($y - [$::spare_core yMin]) / $::spare_row_height)) * $::spare_row_height}]
  if {![dict exists $spare_row_at $row_y]} { return -1 }
  foreach index [dict get $spare_row_at $row_y] {
    lassign $spare_rows($index) x1 x2
    if {$x >= $x1 && $x < $x2} { return $index }
  }
  return -1
}

# Lay cells from a start site along a row, around occupied stretches
# Each cell: name, width, free sites on its left and right. Each gap before
# the next occupied stretch takes the widest cells still left that fit in it.
# Returns the name and x of each cell, or an empty list where the row ends
# first.
proc spare_pack_row {index start cells} {
  global spare_rows
  lassign $spare_rows($index) row_x1 row_x2 row_y orient taken
  set site $::spare_site_width
  set cursor [expr {max($row_x1, $row_x1 + int(floor(double($start - $row_x1) / $site)) * $site)}]
  set left_cells [lsort -integer -decreasing -index 1 $cells]
  set places {}
  while {[llength $left_cells]} {

    # free stretch from the cursor
    set next $row_x2
    set inside 0
    foreach stretch $taken {
      lassign $stretch taken_x1 taken_x2
      if {$taken_x1 <= $cursor && $taken_x2 > $cursor} {
        set cursor [expr {$row_x1 + int(ceil(double($taken_x2 - $row_x1) / $site)) * $site}]
        set inside 1
        break
      }
      if {$taken_x1 > $cursor && $taken_x1 < $next} { set next $taken_x1 }
    }
    if {$inside} continue
    if {$cursor >= $row_x2} { return {} }

    set fitted 0
    foreach cell $left_cells {
      lassign $cell name width left right
      set end [expr {$cursor + $width + ($left + $right) * $site}]
      if {$end <= $next} {
        lappend places $name [expr {$cursor + $left * $site}]
        set cursor $end
        set position [lsearch -exact $left_cells $cell]
        set left_cells [lreplace $left_cells $position $position]
        set fitted 1
        break
      }
    }
    if {!$fitted} {
      if {$next >= $row_x2} { return {} }
      set cursor $next
    }
  }
  return $places
}

# Find a compact place for one group about a point
# The first row holds the row-0 cells and the row above (or below) the rest,
# both centred on the point. A row laid more than ten um wider than its cells
# is rejected, as it straddles a macro or a fixed block. Returns the places as
# name, x, y, orientation, or an empty list.
proc spare_place_group {x y} {
  global spare_rows spare_mix spare_prefix spare_tie_master
  set db [ord::get_db]
  set lines {0 {} 1 {}}
  set widths {0 0 1 0}
  foreach {cell count line} $spare_mix {
    set master [$db findMaster $spare_prefix[expr {$cell eq "tie" ? $spare_tie_master : $cell}]]
    set pad [expr {$cell eq "tie" ? 1 : 0}]
    for {set i 0} {$i < $count} {incr i} {
      set name [expr {$cell eq "tie" ? "tie" : "${cell}_$i"}]
      dict lappend lines $line [list $name [$master getWidth] $pad $pad]
      dict set widths $line [expr {[dict get $widths $line] + [$master getWidth] + 2 * $pad * $::spare_site_width}]
    }
  }
  set slack [expr {round(10.0 * $::spare_dbu)}]
  set first [spare_row_of $x $y]
  if {$first < 0} { return {} }
  foreach step [list $::spare_row_height [expr {-$::spare_row_height}]] {
    set second [spare_row_of $x [expr {[lindex $spare_rows($first) 2] + $step}]]
    if {$second < 0} continue
    set places {}
    foreach line {0 1} index [list $first $second] {
      set width [dict get $widths $line]
      set xs [spare_pack_row $index [expr {$x - $width / 2}] [dict get $lines $line]]
      if {![llength $xs] || [tcl::mathfunc::max {*}[dict values $xs]] - [tcl::mathfunc::min {*}[dict values $xs]] > $width + $slack} {
        set places {}
        break
      }
      lassign $spare_rows($index) row_x1 row_x2 row_y orient
      foreach cell [dict get $lines $line] {
        lappend places [list [lindex $cell 0] [dict get $xs [lindex $cell 0]] $row_y $orient [lindex $cell 1] [lindex $cell 2]]
      }
    }
    if {[llength $places]} { return $places }
  }
  return {}
}

# Take the sites of a placed group, the tie cell's free sites with them
proc spare_take_sites {places} {
  global spare_rows
  foreach place $places {
    lassign $place name x y orient width pad
    set index [spare_row_of $x $y]
    set x1 [expr {$x - $pad * $::spare_site_width}]
    set x2 [expr {$x + $width + $pad * $::spare_site_width}]
    lset spare_rows($index) 4 [concat [lindex $spare_rows($index) 4] [list [list $x1 $x2]]]
  }
}

# Middle of a placed group
proc spare_places_center {places} {
  set xs {}
  set ys {}
  foreach place $places {
    lassign $place name x y orient width
    lappend xs $x [expr {$x + $width}]
    lappend ys $y [expr {$y + $::spare_row_height}]
  }
  list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
}

# Prepare the planner on the current block
proc spare_plan_init {} {
  set block [ord::get_db_block]
  set ::spare_dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set ::spare_core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set ::spare_site_width [$site getWidth]
  set ::spare_row_height [$site getHeight]
  set ::spare_plan {}
  spare_rows_init
}

# Place a group about a point and add it to the plan, with a label
# Returns the group's middle, or an empty list where no place was found
# within a few rows of the point.
proc spare_plan_group {x y label} {
  set offsets {0 0}
  foreach distance {1 2 3 4} {
    set step [expr {round($distance * 5.0 * $::spare_dbu)}]
    lappend offsets 0 [expr {$distance * 2 * $::spare_row_height}] 0 [expr {-$distance * 2 * $::spare_row_height}] \
      $step 0 [expr {-$step}] 0
  }
  foreach {dx dy} $offsets {
    set places [spare_place_group [expr {$x + $dx}] [expr {$y + $dy}]]
    if {[llength $places]} {
      spare_take_sites $places
      set center [spare_places_center $places]
      lappend ::spare_plan [list {*}$center $label $places]
      return $center
    }
  }
  return {}
}

# Cover the cells with groups within a radius
# Cells are counted in square bins. A group covers a bin whose middle lies
# within the radius less half a bin. The first round lays a lattice of
# groups whose reaches tile the plane, shifted to need the fewest groups, and
# keeps those that reach cells. Each lattice place is drawn into the box of
# its own cells, which brings it no farther from any of them and keeps it
# off the macros between. Every cell is then measured exactly, and each
# further round covers the cells still out of reach greedily, taking each
# time the occupied bin that reaches most cells still uncovered. Groups
# already in the plan count first. The lattice is the first round only
# where spare_lattice is set. Points of an area given as well count as cells.
proc spare_cover {cells radius bin label_proc {area {}}} {
  set dbu $::spare_dbu
  set reach [expr {round(($radius - $bin / 2.0) * $dbu)}]
  set bin [expr {round($bin * $dbu)}]
  set limit [expr {round($radius * $dbu)}]
  set span [expr {$reach / $bin}]
  set core $::spare_core
  set points [concat [lmap inst $cells {spare_point $inst}] $area]
  set seeds [llength $::spare_plan]
  for {set round 0} {$round < 4} {incr round} {

    # count the cells still out of reach by bin
    array unset weight
    set open 0
    foreach point $points {
      lassign $point x y
      set near 0
      foreach group $::spare_plan {
        if {abs($x - [lindex $group 0]) + abs($y - [lindex $group 1]) <= $limit} { set near 1; break }
      }
      if {$near} continue
      incr weight([expr {$x / $bin}],[expr {$y / $bin}])
      incr open
    }
    puts "spare cover round $round: [llength $points] cells and points, $open out of reach"
    if {!$open} {
      spare_prune $points $limit $seeds
      return
    }
    set bins [array names weight]
    if {$round == 0 && $::spare_lattice} {
      spare_lattice [array get weight] $bin $reach $label_proc
      continue
    }

    # list the bins that each occupied bin on a row reaches
    array unset reaches
    set queue {}
    foreach key $bins {
      lassign [split $key ,] i j
      set x [expr {$i * $bin + $bin / 2}]
      set y [expr {$j * $bin + $bin / 2}]
      if {[spare_row_of $x $y] < 0} continue
      set list {}
      set gain 0
      for {set di -$span} {$di <= $span} {incr di} {
        set rest [expr {$span - abs($di)}]
        for {set dj -$rest} {$dj <= $rest} {incr dj} {
          set other "[expr {$i + $di}],[expr {$j + $dj}]"
          if {[info exists weight($other)]} {
            lappend list $other
            incr gain $weight($other)
          }
        }
      }
      set reaches($key) $list
      lappend queue [list $gain $key]
    }

    # take the place that covers most, counting again lazily
    set queue [lsort -integer -decreasing -index 0 $queue]
    while {[llength $queue]} {
      lassign [lindex $queue 0] gain key
      set queue [lrange $queue 1 end]
      set gain 0
      foreach other $reaches($key) { incr gain $weight($other) }
      if {$gain == 0} continue
      if {[llength $queue] && $gain < [lindex $queue 0 0]} {
        set position [lsearch -integer -decreasing -index 0 -bisect $queue $gain]
        set queue [linsert $queue [expr {$position + 1}] [list $gain $key]]
        continue
      }
      lassign [split $key ,] i j
      set x [expr {$i * $bin + $bin / 2}]
      set y [expr {$j * $bin + $bin / 2}]
      set center [spare_plan_group $x $y [$label_proc $x $y]]
      if {![llength $center]} continue
      lassign $center group_x group_y
      foreach other $bins {
        lassign [split $other ,] i j
        if {abs($group_x - ($i * $bin + $bin / 2)) + abs($group_y - ($j * $bin + $bin / 2)) <= $reach} {
          set weight($other) 0
        }
      }
      puts [format "spare cover: group at %.1f %.1f covers %d cells" [expr {$group_x / double($dbu)}] \
        [expr {$group_y / double($dbu)}] $gain]
    }
  }
  error "spare groups leave cells beyond [expr {$limit / double($dbu)}] um after 4 rounds"
}

# Lay a lattice of groups over weighted bins
# In the turned frame u = x + y, v = x - y a group's reach is a square of
# half-width r, and squares on a pitch of 2r tile it.
proc spare_lattice {weights bin r label_proc} {
  set dbu $::spare_dbu
  set pitch [expr {2 * $r}]
  set step [expr {2 * $bin}]
  set best ""
  for {set offset_u 0} {$offset_u < $pitch} {incr offset_u $step} {
    for {set offset_v 0} {$offset_v < $pitch} {incr offset_v $step} {
      set points [dict create]
      foreach {key weight} $weights {
        lassign [split $key ,] i j
        set x [expr {$i * $bin + $bin / 2}]
        set y [expr {$j * $bin + $bin / 2}]
        dict set points [expr {round(double($x + $y - $offset_u) / $pitch)}],[expr {round(double($x - $y - $offset_v) / $pitch)}] 1
      }
      if {$best eq "" || [dict size $points] < $best} {
        set best [dict size $points]
        set best_offsets [list $offset_u $offset_v]
      }
    }
  }
  lassign $best_offsets offset_u offset_v
  puts [format "spare lattice: %d places, offsets %.1f %.1f um" $best [expr {$offset_u / double($dbu)}] [expr {$offset_v / double($dbu)}]]

  # box of the bins that each lattice place covers
  set boxes [dict create]
  set members [dict create]
  foreach {key weight} $weights {
    lassign [split $key ,] i j
    set x [expr {$i * $bin + $bin / 2}]
    set y [expr {$j * $bin + $bin / 2}]
    set a [expr {round(double($x + $y - $offset_u) / $pitch)}]
    set b [expr {round(double($x - $y - $offset_v) / $pitch)}]
    dict lappend members $a,$b [list $x $y]
    if {[dict exists $boxes $a,$b]} {
      lassign [dict get $boxes $a,$b] x1 y1 x2 y2
      dict set boxes $a,$b [list [expr {min($x1, $x)}] [expr {min($y1, $y)}] [expr {max($x2, $x)}] [expr {max($y2, $y)}]]
    } else {
      dict set boxes $a,$b [list $x $y $x $y]
    }
  }
  dict for {point box} $boxes {
    lassign [split $point ,] a b
    lassign $box x1 y1 x2 y2
    set u [expr {$offset_u + $a * $pitch}]
    set v [expr {$offset_v + $b * $pitch}]
    set x [expr {min(max(($u + $v) / 2, $x1), $x2)}]
    set y [expr {min(max(($u - $v) / 2, $y1), $y2)}]
    set center [spare_plan_group $x $y [$label_proc $x $y]]
    if {[llength $center]} continue

    # else try the place's own bins, nearest first
    set nearest {}
    foreach member [dict get $members $point] {
      lassign $member member_x member_y
      lappend nearest [list [expr {abs($member_x - $x) + abs($member_y - $y)}] $member_x $member_y]
    }
    foreach member [lrange [lsort -integer -index 0 $nearest] 0 9] {
      lassign $member distance member_x member_y
      set center [spare_plan_group $member_x $member_y [$label_proc $member_x $member_y]]
      if {[llength $center]} break
    }
    if {![llength $center]} {
      puts [format "spare lattice: no place near %.1f %.1f" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
  }
}

# Drop the groups whose cells all lie within reach of others
# Groups that reach the fewest cells go first, and the first groups of the
# plan, which were placed on purpose, stay.
proc spare_prune {points limit first} {
  set count [llength $::spare_plan]
  for {set index 0} {$index < $count} {incr index} { set covered($index) {} }
  set point_index 0
  foreach point $points {
    lassign $point x y
    set reached($point_index) 0
    for {set index 0} {$index < $count} {incr index} {
      set group [lindex $::spare_plan $index]
      if {abs($x - [lindex $group 0]) + abs($y - [lindex $group 1]) <= $limit} {
        lappend covered($index) $point_index
        incr reached($point_index)
      }
    }
    incr point_index
  }
  set order {}
  for {set index $first} {$index < $count} {incr index} {
    lappend order [list [llength $covered($index)] $index]
  }
  set dropped {}
  foreach entry [lsort -integer -index 0 $order] {
    set index [lindex $entry 1]
    set alone 0
    foreach point_index $covered($index) {
      if {$reached($point_index) < 2} { set alone 1; break }
    }
    if {$alone} continue
    foreach point_index $covered($index) { incr reached($point_index) -1 }
    lappend dropped $index
  }
  foreach index [lsort -integer -decreasing $dropped] {
    set ::spare_plan [lreplace $::spare_plan $index $index]
  }
  puts "spare cover: [llength $dropped] groups dropped, others reach their cells"
}

# Net of a given name, made where missing
proc spare_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# Clock net without gates or buffers behind a register's clock pin
proc spare_free_clock {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return $net }
    if {[$driver findITerm GCLK] ne "NULL"} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {__(clk)?buf_[0-9]+$} [[$driver getMaster] getName]]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return $net
    }
  }
  error "no free clock found behind [$inst getName]"
}

# Name of a clock domain by the mux that drives its free clock, or by the net
proc spare_clock_name {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] || ![info exists ::scan_clock_muxes]} continue
    foreach {domain pattern} $::scan_clock_muxes {
      if {[string match $pattern [[$iterm getInst] getName]]} { return $domain }
    }
  }
  regsub -all {[^A-Za-z0-9]+} [$net getName] _ name
  return [string trim $name _]
}

# Free site for one cell near a point, nearest rows first
# Returns x, y and orientation, or an empty list.
proc spare_place_cell {master x y} {
  global spare_rows
  set width [$master getWidth]
  foreach distance {0 1 2 3 4 5 6 7 8} {
    foreach step [expr {$distance ? [list $distance -$distance] : 0}] {
      set index [spare_row_of $x [expr {$y + $step * $::spare_row_height}]]
      if {$index < 0} continue
      set places [spare_pack_row $index [expr {$x - $width / 2}] [list [list cell $width 0 0]]]
      if {![llength $places]} continue
      set cell_x [lindex $places 1]
      if {abs($cell_x - $x) > round(40.0 * $::spare_dbu)} continue
      lassign $spare_rows($index) row_x1 row_x2 row_y orient
      spare_take_sites [list [list cell $cell_x $row_y $orient $width 0]]
      return [list $cell_x $row_y $orient]
    }
  }
  return {}
}

# Build the planned groups, numbered from south-west to north-east
# Gate inputs alternate between the tie cell's two nets; each flop adds one
# load to each, D on the low net and RESET_B on the high one. SCE joins the
# scan enable, CLK the spare clock gate of its region and of the free clock
# of the nearest register, and stitching later takes SCD and Q into the
# nearest chain.
proc spare_build {scan_enable_net registers region_proc} {
  global spare_prefix spare_tie_master spare_flop
  set block [ord::get_db_block]
  set db [ord::get_db]
  set plan [lsort -integer -index 0 $::spare_plan]
  set plan [lsort -integer -index 1 [lmap group $plan {
    lreplace $group 1 1 [expr {[lindex $group 1] / (10 * $::spare_row_height)}] [lindex $group 1]
  }]]

  # Take the free clock of each group's nearest register
  set register_places {}
  foreach register $registers {
    lappend register_places [list {*}[spare_center $register] [spare_free_clock $register]]
  }
  set clocks {}
  foreach group $plan {
    lassign $group x band y
    set best ""
    foreach place $register_places {
      lassign $place register_x register_y clock
      set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $clock
        set best_distance $distance
      }
    }
    lappend clocks $best
  }

  # Give every clock of the registers one group at least
  # At the top the clk_reg registers can be nearest to no group, and the
  # group nearest to one of them then takes clk_reg.
  foreach clock [lsort -unique [lmap place $register_places {lindex $place 2}]] {
    if {$clock in $clocks} continue
    set best ""
    set index 0
    foreach group $plan {
      lassign $group x band y
      foreach place $register_places {
        lassign $place register_x register_y register_clock
        if {$register_clock ne $clock} continue
        set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
      }
      incr index
    }
    lset clocks $best $clock
    puts [format "spare group %d takes %s, %.1f um from its nearest register" $best [$clock getName] \
      [expr {$best_distance / double($::spare_dbu)}]]
  }

  set number 0
  set table {}
  set key_groups [dict create]
  set key_clocks [dict create]
  foreach group $plan clock $clocks {
    lassign $group x band y label places
    set prefix [format spare_g%02d $number]
    set one [spare_net ${prefix}_one]
    set zero [spare_net ${prefix}_zero]
    set key [list [$region_proc $x $y] [spare_clock_name $clock]]
    dict lappend key_groups $key [list $prefix $x $y]
    dict set key_clocks $key $clock

    set tied 0
    set cells {}
    foreach place $places {
      lassign $place name cell_x cell_y orient
      if {$name eq "tie"} {
        set inst [odb::dbInst_create $block [$db findMaster $spare_prefix$spare_tie_master] ${prefix}_tie]
        [$inst findITerm HI] connect $one
        [$inst findITerm LO] connect $zero
      } else {
        regexp {^(.*)_[0-9]+$} $name -> cell
        set inst [odb::dbInst_create $block [$db findMaster $spare_prefix$cell] ${prefix}_$name]
        if {$cell eq $spare_flop} {
          [$inst findITerm D] connect $zero
          [$inst findITerm RESET_B] connect $one
          [$inst findITerm SCE] connect $scan_enable_net
        } else {
          foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            $iterm connect [expr {$tied % 2 ? $zero : $one}]
            incr tied
          }
        }
      }
      $inst setOrient $orient
      $inst setLocation $cell_x $cell_y
      $inst setPlacementStatus LOCKED
      lappend cells $inst
    }
    lappend table [list $prefix $x $y $label [$clock getName] $cells]
    incr number
  }

  # Split the regions that spare_gate_parts names along their long side
  # A gated subtree across the whole south strip came 0.44 ns after the
  # latest branch of the function, and the pads that balanced it ran on every
  # other branch. A region split further than needed only adds early
  # branches, whose pads stand ahead of their gates and run. A clock with a
  # single group in a split region keeps one gate.
  set gate_flops [dict create]
  set gate_clocks [dict create]
  set ::spare_regions {}
  set ::spare_domains [dict create]
  dict for {key groups} $key_groups {
    lassign $key region domain
    set xs [lmap group $groups {lindex $group 1}]
    set ys [lmap group $groups {lindex $group 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set extent [expr {max($width, $height)}]
    set low [tcl::mathfunc::min {*}[expr {$axis == 1 ? $xs : $ys}]]
    set parts [expr {[dict exists $::spare_gate_parts $region] ? [dict get $::spare_gate_parts $region] : 1}]
    set names [dict get {1 {{west east} {west middle east}} 2 {{south north} {south middle north}}} $axis]
    foreach group $groups {
      set part [expr {$parts == 1 || $extent == 0 ? 0 : min($parts - 1, int(($parts * ([lindex $group $axis] - $low)) / $extent))}]
      set gate_name spare_gate_${region}_$domain
      if {$parts > 1} {
        set side [expr {$parts <= 3 ? [lindex $names $parts-2 $part] : $part}]
        set gate_name spare_gate_${region}_${side}_$domain
      }
      dict lappend gate_flops $gate_name [lindex $group 0]
      dict set gate_clocks $gate_name [dict get $key_clocks $key]
      lappend ::spare_regions [list [lindex $group 0] $region $domain $gate_name]
      dict set ::spare_domains $domain [dict get $key_clocks $key]
    }
  }

  # Put each clock gate amid its flops, on the tie-low of its nearest group
  # GATE stays on the tie-low, so the flops below shift in their chains
  # through SCE and never clock in function. A metal-only change that uses
  # one of them moves GATE to a tie-high net.
  set master [$db findMaster $spare_prefix$::spare_gate_master]
  set ::spare_gates {}
  dict for {gate_name prefixes} $gate_flops {
    set flops {}
    foreach prefix $prefixes {
      for {set i 0} {[$block findInst ${prefix}_${spare_flop}_$i] ne "NULL"} {incr i} {
        lappend flops [$block findInst ${prefix}_${spare_flop}_$i]
      }
    }
    foreach inst $flops {
      [$inst findITerm CLK] connect [spare_net ${gate_name}_clock]
    }
    set xs [lmap inst $flops {lindex [spare_center $inst] 0}]
    set ys [lmap inst $flops {lindex [spare_center $inst] 1}]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set place [spare_place_cell $master $x $y]
    if {![llength $place]} {
      error [format "no site for %s near %.1f %.1f um" $gate_name [expr {$x / double($::spare_dbu)}] \
        [expr {$y / double($::spare_dbu)}]]
    }
    lassign $place gate_x gate_y orient

    set tie_prefix ""
    foreach prefix [lsort -unique $prefixes] {
      lassign [spare_center [$block findInst ${prefix}_tie]] tie_x tie_y
      set distance [expr {abs($tie_x - $gate_x) + abs($tie_y - $gate_y)}]
      if {$tie_prefix eq "" || $distance < $tie_distance} {
        set tie_prefix $prefix
        set tie_distance $distance
      }
    }

    set inst [odb::dbInst_create $block $master $gate_name]
    [$inst findITerm CLK] connect [dict get $gate_clocks $gate_name]
    [$inst findITerm GATE] connect [spare_net ${tie_prefix}_zero]
    [$inst findITerm SCE] connect $scan_enable_net
    [$inst findITerm GCLK] connect [spare_net ${gate_name}_clock]
    $inst setOrient $orient
    $inst setLocation $gate_x $gate_y
    $inst setPlacementStatus LOCKED
    lappend ::spare_gates [list $inst [llength $flops] $tie_prefix]
  }
  global_connect
  return $table
}

# Keep the groups out of every repair
# The gates, tie cells and tie nets are held as they are. The flops stay
# free: a held flop stops the clock tree builder, which must connect its
# clock pin. The spare clock gates stay free too, as the builder drives the
# subtree below each of them.
proc spare_hold {table} {
  foreach group $table {
    lassign $group prefix x y label clock cells
    foreach inst $cells {
      if {![string match *__$::spare_flop [[$inst getMaster] getName]]} {
        set_dont_touch [get_cells [$inst getName]]
      }
    }
    set_dont_touch [get_nets [list ${prefix}_one ${prefix}_zero]]
  }
}

# Print the groups and write the record of each spare cell
# The record holds each cell's master, place and orientation, which the last
# stage compares with its own.
proc spare_report {table record_file} {
  set dbu $::spare_dbu
  puts [format "%-6s %10s %10s  %-28s %s" group "x (um)" "y (um)" region clock]
  set file [open $record_file w]
  set count 0
  set area 0.0
  foreach group $table {
    lassign $group prefix x y label clock cells
    regexp {spare_g([0-9]+)} $prefix -> number
    puts [format "%-6s %10.2f %10.2f  %-28s %s" $number [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $label $clock]
    foreach inst $cells {
      set master [$inst getMaster]
      lassign [$inst getLocation] cell_x cell_y
      puts $file [list [$inst getName] [$master getName] $cell_x $cell_y [$inst getOrient]]
      incr count
      set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
  }
  puts [format "%-36s %10s %10s %6s  %-10s %s" gate "x (um)" "y (um)" flops GATE CLK]
  foreach gate $::spare_gates {
    lassign $gate inst flops tie_prefix
    set master [$inst getMaster]
    lassign [$inst getLocation] cell_x cell_y
    puts $file [list [$inst getName] [$master getName] $cell_x $cell_y [$inst getOrient]]
    puts [format "%-36s %10.2f %10.2f %6d  %-10s %s" [$inst getName] [expr {$cell_x / double($dbu)}] \
      [expr {$cell_y / double($dbu)}] $flops ${tie_prefix}_zero [[[$inst findITerm CLK] getNet] getName]]
    incr count
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  close $file
  puts [format "spare groups: %d and %d clock gates, %d cells, %.1f um2" [llength $table] [llength $::spare_gates] \
    $count $area]
}

# Write the region, clock domain and gate of every group
# The spare check reads this file, so that it holds each flop to its group's
# gate and each gate to its groups' free clock by the rules that built them
# rather than by a copy of those rules. The tie cells' places tie the file to
# its layout.
proc spare_write_regions {file_name} {
  set block [ord::get_db_block]
  set file [open $file_name w]
  puts $file "# Spare groups of [$block getName] by region and clock domain"
  puts $file "# Generated by the spare stage (spare_write_regions in flow/common/spares.tcl)"
  puts $file "# group, x and y of its tie cell in database units, region, clock domain, spare clock gate"
  foreach entry [lsort -index 0 $::spare_regions] {
    lassign $entry prefix region domain gate_name
    lassign [[$block findInst ${prefix}_tie] getLocation] tie_x tie_y
    puts $file [list group $prefix $tie_x $tie_y $region $domain $gate_name]
  }
  puts $file "# clock domain, driver of its free clock (instance and pin, or PIN and port)"
  dict for {domain net} $::spare_domains {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]] }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { set driver [list PIN [$bterm getName]] }
    }
    if {$driver eq ""} {
      error "free clock [$net getName] of domain $domain has no driver"
    }
    puts $file [list domain $domain {*}$driver]
  }
  close $file
  puts "spare regions: [llength $::spare_regions] groups in [dict size $::spare_domains] clock domains written to $file_name"
}

# Measure the farthest function cell from its nearest group
# The groups are found by the names of their cells, each group's middle
# taken over its cells. While groups are planned, a cell off the rows counts
# at the nearest point of a row.
proc spare_reach {} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set boxes [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(spare_g[0-9]+)_} [$inst getName] -> prefix]} continue
    set box [$inst getBBox]
    if {[dict exists $boxes $prefix]} {
      lassign [dict get $boxes $prefix] x1 y1 x2 y2
      dict set boxes $prefix [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
        [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
    } else {
      dict set boxes $prefix [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set middles [dict create]
  dict for {prefix box} $boxes {
    lassign $box x1 y1 x2 y2
    dict set middles $prefix [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
  }
  set worst 0
  set worst_cell ""
  set planning [expr {[array exists ::spare_rows] && [array size ::spare_rows]}]
  foreach inst [spare_function_cells] {
    lassign [expr {$planning ? [spare_point $inst] : [spare_center $inst]}] x y
    set nearest ""
    dict for {prefix middle} $middles {
      set distance [expr {abs($x - [lindex $middle 0]) + abs($y - [lindex $middle 1])}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
        set group $prefix
      }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_cell "[$inst getName] to $group"
    }
  }
  puts [format "spare reach: %d groups, farthest cell %.1f um from its group (%s)" [dict size $middles] \
    [expr {$worst / double($dbu)}] $worst_cell]
}

# Compare the spare cells with the record of the spare stage
proc spare_check_kept {record_file} {
  set block [ord::get_db_block]
  set file [open $record_file]
  set lines [split [string trim [read $file]] "\n"]
  close $file
  if {![llength $lines]} {
    error "no spare cells in $record_file"
  }
  set changed {}
  foreach line $lines {
    lassign $line name master x y orient
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend changed "$name removed"
      continue
    }
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {$now ne [list $master $x $y $orient]} {
      lappend changed "$name now $now, was [list $master $x $y $orient]"
    }
  }
  set listed [lmap line $lines {lindex $line 0}]
  foreach inst [$block getInsts] {
    if {[string match spare_g* [$inst getName]] && [$inst getName] ni $listed} {
      lappend changed "[$inst getName] added"
    }
  }
  if {[llength $changed]} {
    foreach line $changed { puts "spare changed: $line" }
    error "[llength $changed] spare cells changed since the spare stage"
  }
  puts "spare cells kept: [llength $lines] with master, place and orientation of the spare stage"
}
