# Top level clock tree and repair

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] clock_trunk.tcl]
read_abstracts
load_stage_corners 3_place

set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Release the placement regions
# They steered the top's registers in global placement. Cells that the tree,
# repair and antenna repair add would join their groups and break them.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Find the core clock at its mux
set core_clock ""
foreach inst [$block getInsts] {
  if {[string match $core_clock_mux [$inst getName]]} {
    set mux $inst
    set core_clock [[$inst findITerm X] getNet]
  }
}
if {$core_clock eq ""} {
  error "no clock mux like $core_clock_mux"
}
set tap_master [$db findMaster $clock_tap_cell]

# Stand each SRAM clock gate beside the clock pin that it drives
# The placer sees the gate only through its enable, which port 1 shares
# across all five SRAMs, and put two of them 1.5 mm from their SRAM, where
# their gated clock became the latest branch. Beside the pin the gate hangs
# on the feed of the node nearest its SRAM, and the gated net keeps its one
# clock buffer, which drives the macro's clock pin at the clock slew limit
# when the branch's pads stand behind the gate. The gate keeps two rows clear
# of the macro for the router's pin access.
foreach inst [$block getInsts] {
  set output [$inst findITerm GCLK]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  set loads [lmap iterm [[$output getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] != 1 || [[[[lindex $loads 0] getInst] getMaster] getName] ne $sram_master} continue
  set pin [lindex $loads 0]
  set macro [[$pin getInst] getBBox]
  lassign [center_of $pin] pin_x pin_y
  set gap [expr {2 * $row_height}]
  set width [[$inst getMaster] getWidth]
  set sides [list \
    [expr {$pin_y - [$macro yMin]}] [list $pin_x [expr {[$macro yMin] - $gap - $row_height}]] \
    [expr {[$macro yMax] - $pin_y}] [list $pin_x [expr {[$macro yMax] + $gap}]] \
    [expr {$pin_x - [$macro xMin]}] [list [expr {[$macro xMin] - $gap - $width}] $pin_y] \
    [expr {[$macro xMax] - $pin_x}] [list [expr {[$macro xMax] + $gap}] $pin_y]]
  set best ""
  foreach {distance point} $sides {
    if {$best eq "" || $distance < $best} {
      set best $distance
      lassign $point x y
    }
  }
  $inst setLocation [expr {max([$core xMin], min([$core xMax] - $width, $x))}] \
    [expr {max([$core yMin], min([$core yMax] - $row_height, $y))}]
  $inst setPlacementStatus PLACED
  puts [format "SRAM clock gate %s beside %s/%s at %.1f %.1f" [$inst getName] [[$pin getInst] getName] \
    [[$pin getMTerm] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Put a buffer of its own at each clock input
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set buffer [odb::dbInst_create $block $tap_master "clock_input_buffer_$port"]
  set inner [odb::dbNet_create $block "${port}_buffered"]
  $inner setSigType CLOCK
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $inner
  set box [$bterm getBBox]
  $buffer setLocation [expr {max([$core xMin], min([$core xMax] - [$tap_master getWidth], [$box xMin]))}] \
    [expr {max([$core yMin], min([$core yMax] - $row_height, [$box yMin]))}]
  $buffer setPlacementStatus PLACED
}

# Take the forwarded clock ports off the tree
# They are tapped again below, next to the port registers of their edge.
foreach {port pattern} $forwarded_clocks {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  if {$net ne $core_clock && [llength [$net getITerms]] == 1} {
    set inst [[lindex [$net getITerms] 0] getInst]
    if {[string match *buf* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  $bterm disconnect
  set own [$block findNet $port]
  if {$own eq "NULL" || $own eq $core_clock} {
    set own [odb::dbNet_create $block "${port}_forwarded"]
  }
  $bterm connect $own
}

# Measure the floorplan for the core clock's trunk
set die [$block getDieArea]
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
set half_height [expr {[$die yMax] / 2}]
set north_partitions [lmap box $partition_boxes {expr {[$box yMin] > $half_height ? $box : [continue]}}]
set south_partitions [lmap box $partition_boxes {expr {[$box yMin] < $half_height ? $box : [continue]}}]
set north_srams [lmap box $sram_boxes {expr {[$box yMin] > $half_height ? $box : [continue]}}]
set south_srams [lmap box $sram_boxes {expr {[$box yMin] < $half_height ? $box : [continue]}}]
set partition_west [outer_edge $partition_boxes xMin]
set partition_east [outer_edge $partition_boxes xMax]
set west_column [lmap box $partition_boxes {expr {[$box xMin] == $partition_west ? $box : [continue]}}]
set east_column [lmap box $partition_boxes {expr {[$box xMin] != $partition_west ? $box : [continue]}}]
set middle_x [expr {([outer_edge $west_column xMax] + [outer_edge $east_column xMin]) / 2}]
set center_y [expr {([outer_edge $north_partitions yMin] + [outer_edge $south_partitions yMax]) / 2}]
set north_channel_y [expr {([outer_edge $north_partitions yMax] + [outer_edge $north_srams yMin]) / 2}]
set south_channel_y [expr {([outer_edge $south_srams yMax] + [outer_edge $south_partitions yMin]) / 2}]
set north_strip_y [expr {([outer_edge $north_srams yMax] + [$core yMax]) / 2}]
set south_strip_y [expr {([$core yMin] + [outer_edge $south_srams yMin]) / 2}]

# Place the lines' columns
# The columns come from the outer edges of the SRAM rows and the partitions
# together, so that they stand on rows whichever of the two is wider. The
# west column runs in the west region close to the outer west edge. The east
# one runs halfway across the spare width east of the partitions, or in the
# east region as far from the partitions as the west column is from the
# outer west edge where that width is narrower. The edge strips' nodes stand
# in front of the outer SRAMs. The partitions' taps stand back from the
# center channel's west end, clear of its feed buffers.
set setback [expr {round($trunk_column_setback * $dbu)}]
set outer_west [expr {min([outer_edge $sram_boxes xMin], $partition_west)}]
set outer_east [expr {max([outer_edge $sram_boxes xMax], $partition_east)}]
set west_x [expr {$outer_west - $setback}]
set strip_drop_x [expr {$west_x - round(24.0 * $dbu)}]
set east_x [expr {max(($partition_east + $outer_east) / 2, $partition_east + $setback)}]
set west_sram_x [expr {[outer_edge $sram_boxes xMin] + [[lindex $sram_boxes 0] dx] / 2}]
set east_sram_x [expr {[outer_edge $sram_boxes xMax] - [[lindex $sram_boxes 0] dx] / 2}]
set channel_west_x [expr {$partition_west - round(30.0 * $dbu)}]
lassign [$mux getLocation] mux_x mux_y
set mux_x [expr {$mux_x + [[$mux getMaster] getWidth]}]

# Plan the trunk nodes
# Each: name, parent, x, y. Five roots stand at the mux, each at the head of
# one line. The north line runs down the west region to the north SRAM
# channel and east along it, and on down to the spare width east of the
# partitions. The south line and the south strip line run down the west
# region, side by side and with a node each at the center channel's height,
# and then east along the south SRAM channel and the south edge strip. The
# north strip line runs east along the north edge strip. The center line
# reaches the center channel's west end. No
# segment runs much over 1.1 mm, and no node drives more than one long
# segment: the south strip's first segment from the mux (2.1 mm), the center
# channel's length to the east spare width (1.9 mm), which has no rows for a
# buffer, and a node that drove 1.9 mm of the south lines reached 0.54 to
# 0.67 ns of slew at sign-off.
set planned [list \
  root               {}                 $mux_x          $mux_y \
  west_north         root               $west_x         $north_channel_y \
  north_middle       west_north         $middle_x       $north_channel_y \
  north_east         north_middle       $east_x         $north_channel_y \
  south_root         {}                 $mux_x          $mux_y \
  west_center        south_root         $west_x         $center_y \
  west_south         west_center        $west_x         $south_channel_y \
  south_middle       west_south         $middle_x       $south_channel_y \
  south_east         south_middle       $east_x         $south_channel_y \
  south_strip_root   {}                 $mux_x          $mux_y \
  south_strip_center south_strip_root   $strip_drop_x   $center_y \
  south_strip_west   south_strip_center $west_x         $south_strip_y \
  south_strip_middle south_strip_west   $middle_x       $south_strip_y \
  south_strip_east   south_strip_middle $east_sram_x    $south_strip_y \
  north_strip_root   {}                 $mux_x          $mux_y \
  north_strip_middle north_strip_root   $middle_x       $north_strip_y \
  north_strip_east   north_strip_middle $east_sram_x    $north_strip_y \
  center_root        {}                 $mux_x          $mux_y \
  center_west        center_root        $channel_west_x $center_y \
  east               north_east         $east_x         $center_y]
set trunk_plan $planned

# Sort the sinks of the core clock
# Partition pins get a tap for each column. Every other sink joins its
# nearest node, clock gates on a feed of their own and the rest on a tap.
set partition_pins {}
set spare_gate_pins {}
set gate_pins [dict create]
set tap_sinks [dict create]
foreach iterm [$core_clock getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq $partition_master} {
    lappend partition_pins $iterm
  } elseif {[string match $spare_gate_pattern [$inst getName]]} {
    lappend spare_gate_pins $iterm
  } elseif {[$inst findITerm GCLK] ne "NULL"} {
    dict lappend gate_pins [nearest_node $iterm $trunk_plan] $iterm
  } else {
    dict lappend tap_sinks [nearest_node $iterm $trunk_plan] $iterm
  }
}
puts [format "core clock: %d partition pins, %d clock gates, %d spare clock gates, %d other sinks" [llength $partition_pins] \
  [llength [concat {*}[dict values $gate_pins]]] [llength $spare_gate_pins] [llength [concat {*}[dict values $tap_sinks]]]]

# Find the nodes that lead to a tap
set needed [list {*}[dict keys $tap_sinks] {*}[dict keys $gate_pins]]
foreach {y x parent name} [lreverse $trunk_plan] {
  if {$name in $needed && $parent ne "" && $parent ni $needed} { lappend needed $parent }
}

# Report every planned node, and stop where a node of a line with sinks lies on no row
# A node off the rows would be legalized far from its place, and its sinks
# would hang on a wire across the partitions or the channels.
set node_report [open $report_dir/clock_trunk_nodes.txt w]
puts $node_report [format "%-18s %-18s %9s %9s %-6s %5s %5s %s" node parent "x (um)" "y (um)" row taps gates built]
set off_rows {}
foreach {name parent x y} $trunk_plan {
  set row [on_row $x $y]
  set taps [expr {[dict exists $tap_sinks $name] ? [llength [dict get $tap_sinks $name]] : 0}]
  set gates [expr {[dict exists $gate_pins $name] ? [llength [dict get $gate_pins $name]] : 0}]
  set built [expr {$name in $needed ? "yes" : "no"}]
  set line [format "%-18s %-18s %9.2f %9.2f %-6s %5d %5d %s" $name [expr {$parent eq "" ? "-" : $parent}] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$row ? "yes" : "no"}] $taps $gates $built]
  puts $node_report $line
  puts "trunk plan: $line"
  if {!$row && $name in $needed} { lappend off_rows $name }
}
close $node_report
if {[llength $off_rows]} {
  error "trunk nodes of lines with sinks lie on no row: [join $off_rows {, }] (see $report_dir/clock_trunk_nodes.txt)"
}

# Build the nodes that lead to a tap
set trunk_nets [dict create]
set trunk_buffers {}
foreach {name parent x y} $trunk_plan {
  if {$name ni $needed} continue
  set input [expr {$parent eq "" ? $core_clock : [dict get $trunk_nets $parent]}]
  dict set trunk_nets $name [add_clock_buffer $clock_root_cell clock_trunk_$name $input $x $y]
  lappend trunk_buffers [$block findInst clock_trunk_$name]
  puts [format "trunk node %-18s at %8.2f %8.2f" $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Tap the nodes
set builder_nets {}
set core_roots {}
foreach {name parent x y} $trunk_plan {
  if {![dict exists $tap_sinks $name]} continue
  set tap [add_clock_buffer $clock_root_cell clock_tap_$name [dict get $trunk_nets $name] $x [expr {$y + $row_height}]]
  foreach iterm [dict get $tap_sinks $name] {
    $iterm disconnect
    $iterm connect $tap
  }
  lappend builder_nets $tap
  lappend core_roots [[$block findInst clock_tap_$name] findITerm A]
  puts [format "tap %-18s %4d sinks" $name [llength [dict get $tap_sinks $name]]]
}

# Feed the clock gates of each node from a buffer among them
# The gates hang early in the tree, beside their node on the net that feeds
# it, so that each gated branch, which the gate itself makes slower, can be
# padded to the arrival of the free branches.
dict for {name pins} $gate_pins {
  set xs [lmap iterm $pins {lindex [center_of $iterm] 0}]
  set ys [lmap iterm $pins {lindex [center_of $iterm] 1}]
  set parent [lindex $trunk_plan [expr {[lsearch -exact $trunk_plan $name] + 1}]]
  set feed [add_clock_buffer $clock_feed_cell clock_gate_feed_$name [dict get $trunk_nets [expr {$parent eq "" ? $name : $parent}]] \
    [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  dict set trunk_nets gate_feed_$name $feed
  lappend trunk_buffers [$block findInst clock_gate_feed_$name]
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $feed
    lappend builder_nets [[[$iterm getInst] findITerm GCLK] getNet]
    lappend core_roots $iterm
  }
  puts [format "gate feed %-12s %4d gates" $name [llength $pins]]
}

# Feed each spare clock gate from the trunk segment that passes nearest
# A spare gate stands amid the flops of its part of a strip or channel, often
# halfway between two nodes. On the shared feed of its nearest node it
# stretched that feed's net by up to 530 um, to 0.56 ns of slew on the routed
# top, and the mux's nodes all lie at one point, so that a north strip gate
# went to the west region's line. A feed of its own beside the gate puts only
# a stub on the trunk wire that runs past it.
set node_places [dict create]
foreach {name parent x y} $trunk_plan {
  dict set node_places $name [list $x $y]
}
foreach iterm $spare_gate_pins {
  lassign [center_of $iterm] x y
  set best ""
  foreach {name parent node_x node_y} $trunk_plan {
    if {$parent eq "" || ![dict exists $trunk_nets $name]} continue
    lassign [dict get $node_places $parent] parent_x parent_y
    set dx [expr {max(0, min($node_x, $parent_x) - $x, $x - max($node_x, $parent_x))}]
    set dy [expr {max(0, min($node_y, $parent_y) - $y, $y - max($node_y, $parent_y))}]
    if {$best eq "" || $dx + $dy < $best_distance} {
      set best $parent
      set best_distance [expr {$dx + $dy}]
    }
  }
  set gate [$iterm getInst]
  set feed [add_clock_buffer $clock_feed_cell clock_spare_feed_[$gate getName] [dict get $trunk_nets $best] $x \
    [expr {$y + $row_height}]]
  dict set trunk_nets spare_feed_[$gate getName] $feed
  lappend trunk_buffers [$block findInst clock_spare_feed_[$gate getName]]
  $iterm disconnect
  $iterm connect $feed
  lappend builder_nets [[$gate findITerm GCLK] getNet]
  lappend core_roots $iterm
  puts [format "spare gate feed %-40s on %-18s %6.1f um from its segment" [$gate getName] $best \
    [expr {$best_distance / double($dbu)}]]
}

# Drive each partition column from the center channel's west end
# A root of its own at the mux feeds both taps. The east column's net runs
# on along the center channel.
set partition_root [add_clock_buffer $clock_root_cell clock_trunk_partitions $core_clock $mux_x [expr {$mux_y - $row_height}]]
dict set trunk_nets partitions $partition_root
lappend trunk_buffers [$block findInst clock_trunk_partitions]
foreach column {west east} offset {1 3} {
  set pins [lmap iterm $partition_pins {
    expr {(([lindex [center_of $iterm] 0] < $middle_x) == ($column eq "west")) ? $iterm : [continue]}
  }]
  if {![llength $pins]} continue
  set net [add_clock_buffer $clock_root_cell clock_partition_$column $partition_root $channel_west_x \
    [expr {$center_y - $offset * $row_height}]]
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $net
  }
  dict set trunk_nets partition_$column $net
  lappend trunk_buffers [$block findInst clock_partition_$column]
  lappend core_roots [[$block findInst clock_partition_$column] findITerm A]
}

# Tap the register clock at its mux, with its gates on the mux output
set register_roots {}
foreach inst [$block getInsts] {
  if {![string match $reg_clock_mux [$inst getName]]} continue
  set register_net [[$inst findITerm X] getNet]
  lassign [$inst getLocation] x y
  set tap [add_clock_buffer $clock_root_cell clock_tap_register $register_net $x [expr {$y - $row_height}]]
  foreach iterm [$register_net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getInst] getName] eq "clock_tap_register"} continue
    if {[[$iterm getInst] findITerm GCLK] ne "NULL"} {
      lappend builder_nets [[[$iterm getInst] findITerm GCLK] getNet]
      lappend register_roots $iterm
    } else {
      $iterm disconnect
      $iterm connect $tap
    }
  }
  lappend builder_nets $tap
  lappend register_roots [[$block findInst clock_tap_register] findITerm A]
}

# Route the trunk wide and spaced, and keep it as built
# Spacing on met5 as well keeps the long segments off their neighbours. At
# the minimum spacing the north strip's first segment (1.2 mm) and the feed
# of the east partitions (1.4 mm) reached 0.53 and 0.52 ns of slew at
# ss_100C_1v60 at sign-off, and 0.42 and 0.41 ns with it.
create_ndr -name clock_trunk -width {met1:met4 *2} -spacing {met1:met5 *2}
set_dont_touch [$core_clock getName]
set_dont_touch [$mux getName]
foreach net [dict values $trunk_nets] {
  assign_ndr -ndr clock_trunk -net [$net getName]
  set_dont_touch [$net getName]
}
foreach buffer $trunk_buffers {
  set_dont_touch [$buffer getName]
}
global_connect
detailed_placement
foreach buffer $trunk_buffers {
  $buffer setPlacementStatus FIRM
}

# Build the trees below the taps and the gates, skew bounded
# Every net behind a gate is listed, since the builder leaves an unlisted one
# unbuffered.
set cts_options {}
step_hook cts
step_hook cts_top
estimate_parasitics -placement
clock_tree_synthesis -clk_nets [lmap net $builder_nets {$net getName}] -root_buf $clock_root_cell \
  -buf_list $clock_buffer_cells {*}$cts_options
detailed_placement
time_on_routes
report_core_clock $report_dir/clock_trunk_built.txt

# Pad the branches of each clock to its latest
# The builder balances each tree it builds, but not the trees against each
# other, nor a gated branch against a free one. The delays of the pad cells
# are at ss_100C_1v60 into one clock buffer.
set pad_cells {
  sky130_fd_sc_hd__clkdlybuf4s50_2 0.91
  sky130_fd_sc_hd__clkdlybuf4s25_2 0.52
  sky130_fd_sc_hd__clkdlybuf4s18_2 0.37
  sky130_fd_sc_hd__clkbuf_2 0.22
}
set tap_sizes {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2}
set tree_path [partition_tree_path $corner]
step_hook cts_tree
pad_branches [list $core_roots $register_roots] $pad_cells clock_tap_* $tap_sizes $tree_path
time_on_routes
report_core_clock $report_dir/clock_trunk_padded.txt

# Delay the register clock's tree to the core's
# In scan shift both trees run from test_clk, and the clk_reg flops came
# 4.3 ns before the mean arrival of the core's, which broke the port skew of
# the register port and the hold of chain 19's scan output. Delay cells go
# between the register clock mux and its tree, one at a time and each the
# longest pad cell that fits the gap, until the means of the two domains are
# within half the shortest. clk_reg is 40 ns long and asynchronous to
# clk_core in func, where the extra latency costs nothing.
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Find the register clock muxes
# The tree builder may copy the mux, so every copy gets its own line.
set reg_muxes {}
foreach inst [$block getInsts] {
  if {[string match $reg_clock_mux [$inst getName]] || [string match "clone_*[string trim $reg_clock_mux *]*" [$inst getName]]} {
    lappend reg_muxes $inst
  }
}
if {![llength $reg_muxes]} {
  error "no clock mux like $reg_clock_mux"
}
set line_ends [lmap mux $reg_muxes {[$mux findITerm X] getNet}]
for {set added 0} {1} {incr added} {
  time_on_routes
  set gap [expr {[mean_arrival clk_core] - [mean_arrival clk_reg]}]
  puts [format "register clock delay lines of %d cells: clk_reg flops %.3f ns before clk_core flops" $added $gap]
  set chain [pad_chain $pad_cells $gap]
  if {![llength $chain]} break
  if {$added == $clock_delay_limit} {
    error [format "clk_reg still %.3f ns early after %d delay cells" $gap $added]
  }
  set delay_master [$db findMaster [lindex $chain 0]]
  set ends {}
  foreach mux $reg_muxes end $line_ends {
    set delay [odb::dbInst_create $block $delay_master "reg_clock_delay_[$mux getId]_$added"]
    set delayed [odb::dbNet_create $block "reg_clock_delayed_[$mux getId]_$added"]
    $delayed setSigType CLOCK
    foreach iterm [$end getITerms] {
      if {[$iterm isInputSignal]} {
        set held [[$iterm getInst] isDoNotTouch]
        [$iterm getInst] setDoNotTouch 0
        $iterm disconnect
        $iterm connect $delayed
        [$iterm getInst] setDoNotTouch $held
      }
    }
    [$delay findITerm A] connect $end
    [$delay findITerm X] connect $delayed
    lappend ends $delayed
    lassign [$mux getLocation] x y
    $delay setLocation $x [expr {$y - (1 + $added % 8) * $row_height}]
    $delay setPlacementStatus PLACED
  }
  set line_ends $ends
  global_connect
  detailed_placement
}
source $wire_rc_file
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Tap the forwarded clocks next to the port registers of their edge
# Each port gets a buffer of its own on the leaf net of one of those
# registers, so its edge leaves with theirs.
foreach {port pattern} $forwarded_clocks {
  set leaf ""
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
      set leaf [[$inst findITerm CLK] getNet]
      set register $inst
      break
    }
  }
  if {$leaf eq ""} { error "no port register like $pattern for $port" }
  set buffer [odb::dbInst_create $block $tap_master "forwarded_clock_$port"]
  [$buffer findITerm A] connect $leaf
  [$buffer findITerm X] connect [[$block findBTerm $port] getNet]
  $buffer setLocation {*}[$register getLocation]
  $buffer setPlacementStatus PLACED
  puts "$port tapped from [$leaf getName] beside [$register getName]"
}
global_connect
detailed_placement

# Take the port budgets from the built tree
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_sink_arrivals $report_dir/clock_sinks_cts_tree.txt

# Remove placement's repair buffer strings
# Placement's repair buffers long nets and strings them for its ideal clock,
# and the later repair only sizes what it finds. A buffer that drives or is
# driven by another repair buffer goes, and repair below buffers afresh on
# the built tree. The list is never empty when passed, since remove_buffers
# without instances strips every buffer, the clock tree too.
set repair_buffers [dict create]
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] || ![regexp {__buf_\d+$} [[$inst getMaster] getName]]} continue
  foreach pattern $repair_buffer_patterns {
    if {[string match $pattern [$inst getName]]} {
      dict set repair_buffers [$inst getName] $inst
      break
    }
  }
}
set strings {}
dict for {name inst} $repair_buffers {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  set chained 0
  foreach iterm [concat [$input getITerms] [$output getITerms]] {
    set other [[$iterm getInst] getName]
    if {$other ne $name && [dict exists $repair_buffers $other]} { set chained 1 }
  }
  if {$chained} { lappend strings $name }
}
puts "repair buffers of placement: [dict size $repair_buffers], in strings: [llength $strings]"
if {[llength $strings]} {
  remove_buffers {*}$strings
}

# Repair setup and hold at both corners
repair_design -max_utilization $max_utilization -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin_after_tree -max_utilization $max_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization

# Take upsized flops back to the smallest size
# Repair sizes flops up for slack that the built tree no longer needs, and a
# larger flop draws more on every clock edge. A flop keeps its smaller size
# where its output still has flop_size_reserve of setup slack and drives its
# net within the slew limit less the repair's margin.
set slew_limit [expr {0.5 * (1.0 - $slew_margin / 100.0)}]
set downsized 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[$inst isDoNotTouch] || ![regexp {^(sky130_fd_sc_hd__s?df\w+)_([2-9])$} $master -> family size]} continue
  set smallest [$db findMaster ${family}_1]
  if {$smallest eq "NULL" || [$inst findITerm Q] eq "NULL" || [[$inst findITerm Q] getNet] eq "NULL"} continue
  $inst swapMaster $smallest
  set output [timing_pin [$inst findITerm Q]]
  set loads [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"]
  set slew [tcl::mathfunc::max 0.0 {*}[lmap pin $loads {get_property $pin slew_max}]]
  if {[get_property $output slack_max] < $flop_size_reserve || $slew > $slew_limit} {
    $inst swapMaster [$db findMaster $master]
    incr kept
  } else {
    incr downsized
  }
}
puts "upsized flops taken back to size 1: $downsized, kept: $kept"
detailed_placement
optimize_mirroring

# Pad the clock branches again on the repaired placement
# Repair moves the cells among the trees' leaves, and the branches shifted by
# up to 0.24 ns against their targets on one placement.
step_hook cts_tree
pad_branches [list $core_roots $register_roots] $pad_cells clock_tap_* $tap_sizes $tree_path
source $wire_rc_file
check_placement -verbose

# Report the tree and the slack
# The balancing routed the design globally, and the next stage routes it anew.
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
foreach net [$block getNets] {
  $net clearGuides
}
save_stage 4_cts
report_sink_arrivals $report_dir/clock_sinks_cts.txt

# Report the core clock on global routes
step_hook cts_tree
time_on_routes
report_core_clock $report_dir/clock_trunk_cts.txt
