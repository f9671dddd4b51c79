# Top level clock balance on the routed top

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] clock_trunk.tcl]
read_abstracts

# Load the routed top at the slow corner with sign-off's extraction of it
# The tree stage pads the branches on global routes, whose estimate reads the
# trunk's long met3 runs 15 to 24% short of the capacitance that sign-off's
# extraction finds on their routed wires, which step between tracks through
# 50 to 84 vias each. The branches down the edge strips then came up to
# 0.24 ns later than those in the west region. The parasitics come from
# OpenROAD's extractor on this stage's DEF, as sign-off extracts.
read_views $corner
read_db $build_dir/6_route.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
set_placement_padding -masters $tie_cell -left 1 -right 1
read_spef $clock_balance_spef
puts "loaded 6_route at $corner with $clock_balance_spef"

set report_dir $build_dir/reports
file mkdir $report_dir
set block [ord::get_db_block]
set tree_path [partition_tree_path $corner]
report_core_clock $report_dir/clock_balance_before.txt

# Find the branches and the cells that may be trimmed
# A cell whose input hangs on the trunk keeps its master, so that the
# trunk's wires stay as routed.
set roots [core_branch_roots]
set trunk_nets [dict create]
foreach inst [$block getInsts] {
  if {[trunk_cell [$inst getName]] || [string match $core_clock_mux [$inst getName]]} {
    dict set trunk_nets [[[$inst findITerm X] getNet] getName] 1
  }
}
set cells [dict create]
foreach root $roots {
  set branch_cells [branch_pads $root]
  if {[string match clock_tap_* [[$root getInst] getName]]} { lappend branch_cells [$root getInst] }
  dict set cells $root [lmap inst $branch_cells {
    expr {[dict exists $trunk_nets [[[$inst findITerm A] getNet] getName]] ? [continue] : $inst}
  }]
}

set choices [dict create]
set masters [dict create]
foreach root $roots {
  dict set choices $root {}
  foreach inst [dict get $cells $root] {
    if {[string match clock_tap_* [$inst getName]]} {
      dict lappend choices $root $inst $clock_balance_taps $clock_balance_tap_slew
    } else {
      dict lappend choices $root $inst $clock_balance_pads $clock_balance_pad_slew
    }
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
}
puts "clock balance: [llength $roots] branches, [dict size $masters] cells to trim"

# Mend the cells whose loads the routed wires take past the slew ceiling
# Slew repair leaves clock nets alone. Such a cell takes, of its masters that
# bring its loads under the ceiling, the one that keeps its branch latest,
# and the trim below balances the branch around it.
set mended {}
foreach root $roots {
  foreach {inst cell_masters slew_aim} [dict get $choices $root] {
    set slew [output_slew $inst]
    if {$slew <= $clock_balance_slew_ceiling} continue
    set own [[$inst getMaster] getName]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set best ""
    foreach master $cell_masters {
      $inst swapMaster [[ord::get_db] findMaster $master]
      if {[output_slew $inst] > $clock_balance_slew_ceiling} continue
      set middle [dict get [branch_middles [list $root] $tree_path] $root]
      if {$best eq "" || $middle > $best_middle} {
        set best $master
        set best_middle $middle
      }
    }
    if {$best eq ""} {
      error [format "clock balance: no master of %s brings its loads from %.3f to %.2f ns of slew" \
        [$inst getName] $slew $clock_balance_slew_ceiling]
    }
    $inst swapMaster [[ord::get_db] findMaster $best]
    $inst setDoNotTouch $held
    puts [format "clock balance: %s from %s to %s, slew at its loads %.3f to %.3f ns" \
      [$inst getName] $own $best $slew [output_slew $inst]]
    dict set masters [$inst getName] $best
    lappend mended $inst
  }
}
puts [format "clock balance: %d cells over %.2f ns of slew mended" [llength $mended] $clock_balance_slew_ceiling]

# Put each cell of a branch back to its master
proc restore_branch {cells masters} {
  foreach {inst choices slew_limit} $cells {
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster [dict get $masters [$inst getName]]]
    $inst setDoNotTouch $held
  }
}

# Aim between the branches' reachable middles
# Each branch is trimmed as early and as late as its cells allow and put
# back. The target is the latest of the earliest middles where every branch
# can still reach it, else halfway between that and the earliest of the
# latest middles. Aimed at the latest branch as it stood, the trim delayed
# all others by up to 0.35 ns, where the latest could have lost 0.2 ns of
# its pads' delay.
unset_timing_derate
set earliest {}
set latest {}
foreach root $roots {
  trim_branch $root [dict get $choices $root] 0.0 $tree_path
  lappend earliest [dict get [branch_middles [list $root] $tree_path] $root]
  restore_branch [dict get $choices $root] $masters
  trim_branch $root [dict get $choices $root] 100.0 $tree_path
  lappend latest [dict get [branch_middles [list $root] $tree_path] $root]
  restore_branch [dict get $choices $root] $masters
  puts [format "branch %-48s %.3f ns, reachable %.3f to %.3f ns with %d cells" \
    "[[$root getInst] getName]/[[$root getMTerm] getName]" [dict get [branch_middles [list $root] $tree_path] $root] \
    [lindex $earliest end] [lindex $latest end] [llength [dict get $cells $root]]]
}
set floor [tcl::mathfunc::max {*}$earliest]
set ceiling [tcl::mathfunc::min {*}$latest]
set target [expr {$floor <= $ceiling ? $floor : ($floor + $ceiling) / 2}]

# Trim each branch towards the target
# Branches that share a feed move each other, so the trim goes round until
# no cell changes.
set middles [branch_middles $roots $tree_path]
puts [format "clock balance: middles %.3f to %.3f ns, reachable from %.3f and up to %.3f ns, target %.3f ns" \
  [tcl::mathfunc::min {*}[dict values $middles]] [tcl::mathfunc::max {*}[dict values $middles]] $floor $ceiling $target]
for {set round 1} {$round <= $clock_balance_rounds} {incr round} {
  set swapped 0
  foreach root $roots {
    incr swapped [trim_branch $root [dict get $choices $root] $target $tree_path]
  }
  set middles [branch_middles $roots $tree_path]
  puts [format "clock balance round %d: %d swaps, middles %.3f to %.3f ns" $round $swapped \
    [tcl::mathfunc::min {*}[dict values $middles]] [tcl::mathfunc::max {*}[dict values $middles]]]
  if {!$swapped} break
}
dict for {root middle} $middles {
  puts [format "trimmed %-48s %.3f ns" "[[$root getInst] getName]/[[$root getMTerm] getName]" $middle]
}
report_core_clock $report_dir/clock_balance_trimmed.txt

# Bring the register clock's mean arrival back to the core's
# In scan shift and capture both trees run from test_clk, and the tree stage
# delayed the register clock's tree until the two means met. The trim above
# moves the core's later. Left alone, it left the register port's crossings
# into clk_core 0.003 ns of hold in capture at ff_n40C_1v95 on the kit's
# extraction, against 0.056 ns before. The cells of the delay line take one
# swap at a time.
unset_timing_derate
set line [lmap inst [$block getInsts] {expr {[string match reg_clock_delay_* [$inst getName]] ? $inst : [continue]}}]
if {![llength $line]} {
  error "clock balance: no delay line on the register clock"
}
foreach inst $line {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set core_mean [mean_arrival clk_core]
puts [format "register clock delay line of %d cells: clk_reg flops %.3f ns before clk_core flops" [llength $line] \
  [expr {$core_mean - [mean_arrival clk_reg]}]]
for {set swaps 0} {$swaps < 3 * [llength $line]} {incr swaps} {
  set best ""
  set best_gap [expr {abs($core_mean - [mean_arrival clk_reg])}]
  foreach inst $line {
    set own [[$inst getMaster] getName]
    set slew_limit [expr {max($clock_balance_pad_slew, [output_slew $inst])}]
    foreach master $clock_balance_pads {
      if {$master eq $own} continue
      $inst swapMaster [[ord::get_db] findMaster $master]
      set gap [expr {abs($core_mean - [mean_arrival clk_reg])}]
      if {$gap < $best_gap - 0.002 && [output_slew $inst] <= $slew_limit} {
        set best [list $inst $master]
        set best_gap $gap
      }
    }
    $inst swapMaster [[ord::get_db] findMaster $own]
  }
  if {$best eq ""} break
  lassign $best inst master
  $inst swapMaster [[ord::get_db] findMaster $master]
}
puts [format "register clock delay line of %d cells: clk_reg flops %.3f ns before clk_core flops after %d swaps" \
  [llength $line] [expr {$core_mean - [mean_arrival clk_reg]}] $swaps]

# Legalize the swapped cells, with the cells on the trunk held
# The cells around a wider one give way to it. Locked around it, a delay
# cell had to move 24 um to find room and drove its longer wire 0.17 ns
# later than the trim had timed it.
set changed {}
dict for {name master} $masters {
  set inst [$block findInst $name]
  if {[[$inst getMaster] getName] ne $master} { lappend changed $inst }
}
foreach inst $mended {
  if {$inst ni $changed} { lappend changed $inst }
}
puts "clock balance: [llength $changed] cells of another size"
keep_npc_cells
set before [dict create]
set locked {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [dict exists $trunk_nets [[$iterm getNet] getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
      break
    }
  }
}
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
detailed_placement
check_placement -verbose
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Take the wires off the nets of the swapped and moved cells and route them
# A pad in front of a tap took the trunk's wide spacing with its net, which
# runs a few microns to the next cell. Routed again with it, one such net
# went round 70 um of wire and came 0.09 ns later than the trim had timed it.
set touched [dict create]
set moved 0
foreach inst [$block getInsts] {
  if {[dict get $before [$inst getName]] ne [$inst getLocation]} {
    incr moved
  } elseif {$inst ni $changed} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      if {[dict exists $trunk_nets [$net getName]]} {
        error "clock balance: [$inst getName] moved on the trunk net [$net getName]"
      }
      dict set touched [$net getName] $net
    }
  }
}
set narrowed 0
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr narrowed
  }
}
puts "clock balance: trunk's wide spacing taken off $narrowed nets"

global_route -end_incremental
puts "clock balance: cells moved: $moved, nets rerouted: [dict size $touched]"
detailed_route -output_drc $report_dir/clock_balance_drc.rpt -bottom_routing_layer $min_layer -top_routing_layer $max_layer \
  -verbose 1
set antennas [check_antennas]
puts "antenna violations after the clock balance: $antennas"
if {$antennas} {
  error "the clock balance left $antennas antenna violations"
}
save_stage 6_clock
