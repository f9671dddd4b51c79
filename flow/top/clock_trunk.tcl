# Clock trunk procedures of the top

# Outermost edge of a list of boxes on one side (xMin, yMin, xMax or yMax)
proc outer_edge {boxes side} {
  set values [lmap box $boxes {$box $side}]
  expr {[string match *Min $side] ? [tcl::mathfunc::min {*}$values] : [tcl::mathfunc::max {*}$values]}
}

# Whether a row lies within a row height of a point
proc on_row {x y} {
  set block [ord::get_db_block]
  set height [[[lindex [$block getRows] 0] getSite] getHeight]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] - $height && $y <= [$box yMax] + $height} {
      return 1
    }
  }
  return 0
}

# Middle of a pin
proc center_of {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Add a clock buffer at a point, driving a new net that it returns
# The point is clamped into the core, and detailed placement legalizes it.
proc add_clock_buffer {master_name name input x y} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set height [[[lindex [$block getRows] 0] getSite] getHeight]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  $buffer setLocation [expr {max([$core xMin], min([$core xMax] - [[$buffer getMaster] getWidth], $x))}] \
    [expr {max([$core yMin], min([$core yMax] - $height, $y))}]
  $buffer setPlacementStatus PLACED
  return $output
}

# Name of the node in a plan (name, parent, x, y) nearest to a pin
proc nearest_node {iterm plan} {
  lassign [center_of $iterm] x y
  set best ""
  foreach {name parent node_x node_y} $plan {
    set distance [expr {abs($x - $node_x) + abs($y - $node_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  return $best
}

# Timing pin of a database pin
proc timing_pin {iterm} {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Sinks behind a net, through the buffers of the tree
# Antenna diodes on the nets are no sinks.
proc branch_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match *diode* $master_name]} continue
    if {[string match *buf* $master_name] && [$inst findITerm X] ne "NULL"} {
      lappend sinks {*}[branch_sinks [[$inst findITerm X] getNet]]
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Clock tree path inside the partition, from its timing view at a corner
# Returns the table's input slews and the earliest and latest rising delays.
proc partition_tree_path {corner} {
  set file_name [format $::partition_lib_pattern $corner]
  set file [open $file_name]
  set text [read $file]
  close $file
  set start [string first {pin("clk")} $text]
  if {$start < 0} { error "no pin clk in $file_name" }
  set paths [dict create]
  foreach kind {min max} {
    set at [string first "timing_type : ${kind}_clock_tree_path" $text $start]
    if {$at < 0 || ![regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values]} {
      error "no ${kind}_clock_tree_path on pin clk in $file_name"
    }
    dict set paths $kind [split [string map {" " ""} $values] ,]
  }
  set at [string first "lu_table_template($template)" $text]
  if {$at < 0 || ![regexp -start $at {index_1\("([^"]+)"\)} $text -> index]} {
    error "no template $template in $file_name"
  }
  list [split [string map {" " ""} $index] ,] [dict get $paths min] [dict get $paths max]
}

# Linear interpolation in a table of one index, extrapolated at its ends
proc interpolate {index values x} {
  set last [expr {[llength $index] - 2}]
  for {set i 0} {$i < $last && $x > [lindex $index [expr {$i + 1}]]} {incr i} {}
  set x0 [lindex $index $i]
  set x1 [lindex $index [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}
}

# Earliest and latest clock arrival at the sinks of a branch, from its root pin
# A partition's flops come the view's clock tree path after its pin, at the
# pin's slew.
proc branch_range {root tree_path} {
  lassign $tree_path index earliest latest
  set inst [$root getInst]
  set output [expr {[$inst findITerm GCLK] ne "NULL" ? [$inst findITerm GCLK] : [$inst findITerm X]}]
  set low ""
  set high ""
  foreach sink [branch_sinks [$output getNet]] {
    set pin [timing_pin $sink]
    set early [get_property $pin arrival_max_rise]
    set late $early
    if {[[[$sink getInst] getMaster] getName] eq $::partition_master} {
      set slew [get_property $pin slew_max_rise]
      set late [expr {$early + [interpolate $index $latest $slew]}]
      set early [expr {$early + [interpolate $index $earliest $slew]}]
    }
    if {$low eq "" || $early < $low} { set low $early }
    if {$high eq "" || $late > $high} { set high $late }
  }
  if {$low eq ""} { error "no sinks behind [$inst getName]" }
  list $low $high
}

# Middle arrival of each branch, by root pin
proc branch_middles {roots tree_path} {
  set middles [dict create]
  foreach root $roots {
    lassign [branch_range $root $tree_path] low high
    dict set middles $root [expr {($low + $high) / 2}]
  }
  return $middles
}

# Route globally and time without derate
proc time_on_routes {} {
  global_route -allow_congestion
  estimate_parasitics -global_routing
  unset_timing_derate
}

# Pad cells whose delays (pads: cell and delay, longest first) add up closest to a gap
proc pad_chain {pads gap} {
  set shortest [lindex $pads end]
  set chain {}
  foreach {master delay} $pads {
    while {$delay <= $gap + $shortest / 2} {
      lappend chain $master
      set gap [expr {$gap - $delay}]
    }
  }
  return $chain
}

# Net at the end of the pad cells behind a clock gate, and those cells in order
proc gated_chain {root} {
  set pads {}
  set net [[[$root getInst] findITerm GCLK] getNet]
  while {1} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1 || ![string match clock_pad* [[[lindex $loads 0] getInst] getName]]} break
    set pad [[lindex $loads 0] getInst]
    lappend pads $pad
    set net [[$pad findITerm X] getNet]
  }
  list $net $pads
}

# Put a pad cell in front of a root pin, or behind the clock gate that the pin clocks, and keep it
proc add_pad {root master {behind 0}} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  if {$behind} {
    set feed [lindex [gated_chain $root] 0]
    set loads [lmap iterm [$feed getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  } else {
    set feed [$root getNet]
    set loads [list $root]
  }
  set feed_held [$feed isDoNotTouch]
  set load_held [lmap iterm $loads {[$iterm getInst] isDoNotTouch}]
  $feed setDoNotTouch 0
  foreach iterm $loads { [$iterm getInst] setDoNotTouch 0 }
  lassign [center_of $root] x y
  set pad [insert_buffer -buffer_cell $master -load_pins [lmap iterm $loads {timing_pin $iterm}] -buffer_name clock_pad \
    -net_name clock_pad_net -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]]
  $feed setDoNotTouch $feed_held
  foreach iterm $loads held $load_held { [$iterm getInst] setDoNotTouch $held }
  set pad [$block findInst [get_name $pad]]
  $pad setDoNotTouch 1
  [[$pad findITerm X] getNet] setDoNotTouch 1
  return $pad
}

# Swap a cell for the master, of those given, that brings its branch closest to the target
proc trim_cell {inst masters root target tree_path} {
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set best [[$inst getMaster] getName]
  set best_error [expr {abs($target - [dict get [branch_middles [list $root] $tree_path] $root])}]
  foreach master $masters {
    $inst swapMaster [[ord::get_db] findMaster $master]
    set error [expr {abs($target - [dict get [branch_middles [list $root] $tree_path] $root])}]
    if {$error < $best_error - 0.002} {
      set best $master
      set best_error $error
    }
  }
  $inst swapMaster [[ord::get_db] findMaster $best]
  $inst setDoNotTouch $held
}

# Give cells other masters, and return the masters they had
proc swap_masters {swaps} {
  set own {}
  foreach {inst master} $swaps {
    lappend own $inst [[$inst getMaster] getName]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster $master]
    $inst setDoNotTouch $held
  }
  return $own
}

# The move, of those given, that brings a branch closest to the target within the cells' slew limits
proc best_move {root moves limits target tree_path error} {
  set best ""
  foreach move $moves {
    set own [swap_masters $move]
    set move_error [expr {abs($target - [dict get [branch_middles [list $root] $tree_path] $root])}]
    set fits 1
    foreach {inst master} $move {
      if {[output_slew $inst] > [dict get $limits [$inst getName]]} { set fits 0 }
    }
    swap_masters $own
    if {$fits && $move_error < $error - 0.002} {
      set best $move
      set error $move_error
    }
  }
  return $best
}

# Trim a branch towards a target, one move at a time
# Choices list each cell with its masters and the slew limit at its loads,
# which a cell's own master may exceed. Each move is the swap of one cell that brings the branch
# closest to the target, or of two cells where no single swap does, since a
# branch whose cells only had steps longer than its gap stayed 0.13 ns off.
# Trimming the cells one after the other instead left a branch 0.16 ns past
# the target, where the first cell took the slowest master and the next had
# none fast enough left.
proc trim_branch {root choices target tree_path} {
  set options {}
  set limits [dict create]
  foreach {inst masters slew_limit} $choices {
    dict set limits [$inst getName] [expr {max($slew_limit, [output_slew $inst])}]
    lappend options $inst $masters
  }
  set moves 0
  while {$moves < [llength $choices]} {
    set error [expr {abs($target - [dict get [branch_middles [list $root] $tree_path] $root])}]
    set singles {}
    foreach {inst masters} $options {
      foreach master $masters {
        if {$master ne [[$inst getMaster] getName]} { lappend singles [list $inst $master] }
      }
    }
    set best [best_move $root $singles $limits $target $tree_path $error]
    if {$best eq ""} {
      set pairs {}
      foreach {inst masters} $options {
        foreach {other other_masters} [lrange $options [expr {[lsearch -exact $options $inst] + 2}] end] {
          foreach single [lsearch -all -inline -index 0 $singles $inst] {
            foreach other_single [lsearch -all -inline -index 0 $singles $other] {
              lappend pairs [concat $single $other_single]
            }
          }
        }
      }
      set best [best_move $root $pairs $limits $target $tree_path $error]
    }
    if {$best eq ""} break
    swap_masters $best
    incr moves
  }
  return $moves
}

# Mean arrival of a clock at its flops
proc mean_arrival {clock} {
  set sum 0.0
  set count 0
  foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin is_register_clock] && [lsearch -exact [get_name [get_property $pin clocks]] $clock] >= 0} {
      set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  expr {$sum / $count}
}

# Latest rising slew at the loads of a cell's output
proc output_slew {inst} {
  set slews {0.0}
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} { lappend slews [get_property [timing_pin $iterm] slew_max_rise] }
  }
  tcl::mathfunc::max {*}$slews
}

# Whether an instance belongs to the core clock's trunk or its feeds
proc trunk_cell {name} {
  regexp {^(clock_trunk_|clock_gate_feed_|clock_spare_feed_)} $name
}

# Root pins of the core clock's branches in a built tree
# A root is the first cell past the trunk's buffers and feeds and the pad
# cells in front of it: a tap, a clock gate or a partition column's buffer.
proc core_branch_roots {} {
  set roots {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![trunk_cell [$inst getName]]} continue
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      while {[string match clock_pad* [[$iterm getInst] getName]]} {
        set next [[[$iterm getInst] findITerm X] getNet]
        set iterm [lindex [lmap other [$next getITerms] {expr {[$other isInputSignal] ? $other : [continue]}}] 0]
      }
      set master_name [[[$iterm getInst] getMaster] getName]
      if {[trunk_cell [[$iterm getInst] getName]] || [string match *diode* $master_name]} continue
      lappend roots $iterm
    }
  }
  return $roots
}

# Pad cells in front of a root pin, nearest first
proc branch_pads {root} {
  set pads {}
  set iterm $root
  while {1} {
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq "" || ![string match clock_pad* [$driver getName]]} break
    lappend pads $driver
    set iterm [$driver findITerm A]
  }
  if {[[$root getInst] findITerm GCLK] ne "NULL"} {
    lappend pads {*}[lindex [gated_chain $root] 1]
  }
  return $pads
}

# Pad the branches of each clock to its latest
# Each group lists the root pins of one clock's branches, and the latest
# middle arrival among them is their target, on global routes and without
# derate. A branch that lies early gets a chain of pad cells (pads: cell and
# delay, longest first) in front of its root pin, whose delays add up closest
# to the gap, in up to four rounds. A clock gate's branch takes its pads
# behind the gate where the gate's enable keeps gate_pad_reserve of setup
# slack after the gap, since there they switch only while the gate is open.
# Then each of its pads, and its tap where
# tap_pattern names it, takes the master among the pads or the tap sizes
# that brings the branch closest to the target.
proc pad_branches {groups pads tap_pattern tap_sizes tree_path} {
  set targets [dict create]
  set behind [dict create]
  set count 0
  for {set round 1} {$round <= 4} {incr round} {
    time_on_routes
    set added 0
    foreach roots $groups {
      set middles [branch_middles $roots $tree_path]
      if {$round == 1} {
        set latest [tcl::mathfunc::max {*}[dict values $middles]]
        foreach root $roots {
          dict set targets $root $latest
          puts [format "branch %-48s %.3f ns, target %.3f ns" "[[$root getInst] getName]/[[$root getMTerm] getName]" \
            [dict get $middles $root] $latest]
        }
      }
      foreach root $roots {
        set gap [expr {[dict get $targets $root] - [dict get $middles $root]}]
        set chain [pad_chain $pads $gap]
        if {![llength $chain]} continue
        if {![dict exists $behind $root]} {
          dict set behind $root [expr {[[$root getInst] findITerm GATE] ne "NULL" &&
            [get_property [timing_pin [[$root getInst] findITerm GATE]] slack_max] - $gap > $::gate_pad_reserve}]
        }
        foreach master $chain {
          add_pad $root $master [dict get $behind $root]
          incr added
        }
      }
    }
    incr count $added
    if {!$added} break
    detailed_placement
  }

  # Trim each branch by the size of its tap and of its pads
  if {$count} { time_on_routes }
  set pad_masters [dict keys [dict create {*}$pads]]
  dict for {root target} $targets {
    set inst [$root getInst]
    if {[string match $tap_pattern [$inst getName]]} {
      trim_cell $inst $tap_sizes $root $target $tree_path
    }
    foreach pad [branch_pads $root] {
      trim_cell $pad $pad_masters $root $target $tree_path
    }
  }
  detailed_placement
  set gated [llength [lmap {root side} $behind {expr {$side ? $root : [continue]}}]]
  puts "clock pads: $count added on [dict size $targets] branches, behind the gate on $gated"
}

# Report the core clock's arrival at each group of sinks, slow corner, no derate
# The partitions' flops come the view's clock tree path after their pins.
# Skew is the latest less the earliest arrival of the groups named.
proc report_core_clock {report} {
  global partition_master sram_master
  unset_timing_derate
  lassign [partition_tree_path ss_100C_1v60] index earliest latest
  set groups [dict create pin {} partition {} top {} sram {}]
  foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin is_register_clock] && [lsearch -exact [get_name [get_property $pin clocks]] clk_core] >= 0} {
      set arrival [get_property $pin arrival_max_rise]
      dict lappend groups top [list $arrival $arrival]
    }
  }
  foreach cell [get_cells -filter "ref_name == $sram_master"] {
    foreach name {clk0 clk1} {
      set arrival [get_property [get_pins [get_full_name $cell]/$name] arrival_max_rise]
      dict lappend groups sram [list $arrival $arrival]
    }
  }
  set pin_lines {}
  foreach cell [get_cells -filter "ref_name == $partition_master"] {
    set pin [get_pins [get_full_name $cell]/clk]
    set arrival [get_property $pin arrival_max_rise]
    set slew [get_property $pin slew_max_rise]
    dict lappend groups pin [list $arrival $arrival]
    dict lappend groups partition [list [expr {$arrival + [interpolate $index $earliest $slew]}] \
      [expr {$arrival + [interpolate $index $latest $slew]}]]
    lappend pin_lines [format "  %-22s %.3f ns, slew %.3f ns" [get_full_name $pin] $arrival $slew]
  }
  set lines {}
  foreach {group title} {pin "partition clock pins" partition "partition flops" top "top flops" sram "SRAM clock pins"} {
    set entries [dict get $groups $group]
    if {![llength $entries]} { error "clock report: no $title" }
    set low [tcl::mathfunc::min {*}[lmap entry $entries {lindex $entry 0}]]
    set high [tcl::mathfunc::max {*}[lmap entry $entries {lindex $entry 1}]]
    dict set range $group [list $low $high]
    lappend lines [format "%-22s %5d  %.3f to %.3f ns" $title [llength $entries] $low $high]
  }
  lappend lines {*}$pin_lines
  lassign [dict get $range top] top_low top_high
  lassign [dict get $range sram] sram_low sram_high
  lassign [dict get $range partition] partition_low partition_high
  set own_low [expr {min($top_low, $sram_low)}]
  set own_high [expr {max($top_high, $sram_high)}]
  set all_low [expr {min($own_low, $partition_low)}]
  set all_high [expr {max($own_high, $partition_high)}]
  lappend lines [format "FIGURE clock_insertion_ns %.3f" $all_high]
  lappend lines [format "FIGURE clock_partition_pin_ns %.3f" [lindex [dict get $range pin] 1]]
  lappend lines [format "FIGURE clock_skew_top_ns %.3f" [expr {$own_high - $own_low}]]
  lappend lines [format "FIGURE clock_skew_both_levels_ns %.3f" [expr {$all_high - $all_low}]]
  set file [open $report w]
  foreach line $lines {
    puts $file $line
    puts $line
  }
  close $file
  read_sdc $::sdc_file
  set_propagated_clock [all_clocks]
}
