# ECO patch of the routed top

source [file join [file dirname [info script]] load.tcl]
read_abstracts
load_start_corners $::env(ECO_START)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set report_dir $build_dir/reports
file mkdir $report_dir

# Drop the last patch's list of removed cells, which this patch writes anew
# The released cells are those of the start until the sweep has run.
file delete -force $report_dir/eco_removed.txt

# Take out the fill and list the released cells
remove_fillers
set start_names [lmap inst [$block getInsts] {$inst getName}]
write_lines $report_dir/eco_start_cells.txt $start_names
write_lines $report_dir/eco_start_places.txt [lmap inst [$block getInsts] {
  list [$inst getName] [[$inst getBBox] xMin] [[$inst getBBox] yMin] [$inst getOrient]
}]
puts "released cells without fill: [llength $start_names]"

# Read the patch
source $::env(ECO_PATCH_TCL)
puts "patch: [llength $eco_registers] registers, [llength $eco_cells] cells, [llength $eco_endpoints] pins"

set touched [dict create]
set added {}
set deferred {}
set ties {}
set tie_count 0
set net_count 0

proc touch {net} {
  dict set ::touched [$net getName] 1
}

proc new_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

# Scan twin of a flop, as the released scan swap maps it
proc scan_master {master} {
  if {[regexp {^(sky130_fd_sc_hd__)(df[a-z]+_[0-9]+)$} $master -> prefix kind]} {
    return ${prefix}s$kind
  }
  return $master
}

# Connect a pin to the net that a patch reference names
# References: net NAME, layout NAME, pin INSTANCE PIN, port NAME, tie VALUE, near {INSTANCE/PIN ...}.
# A near reference and the scan enable wait until the new cells are placed.
proc connect_reference {iterm reference} {
  global block db eco_prefix scan_enable_port tie_cell tie_high_pin tie_low_pin
  lassign $reference kind first second
  switch $kind {
    net {
      set net [new_net $first]
    }
    layout {
      set net [$block findNet $first]
      if {$net eq "NULL"} { error "the patch names net $first, which the layout lacks" }
    }
    pin {
      set inst [$block findInst $first]
      if {$inst eq "NULL"} { error "the patch names $first, which the layout lacks" }
      set source [$inst findITerm $second]
      set net [$source getNet]
      if {$net eq "NULL"} {
        set net [new_net ${eco_prefix}q_[incr ::net_count]]
        $source connect $net
      }
    }
    port {
      if {$first eq $scan_enable_port} {
        lappend ::deferred $iterm scan_enable
        return
      }
      set net [[$block findBTerm $first] getNet]
    }
    tie {
      set tie [odb::dbInst_create $block [$db findMaster $tie_cell] ${eco_prefix}tie_[incr ::tie_count]]
      set net [new_net ${eco_prefix}tie_net_$::tie_count]
      [$tie findITerm [expr {$first ? $tie_high_pin : $tie_low_pin}]] connect $net
      lappend ::added $tie
      lappend ::ties $tie $iterm
    }
    near {
      lappend ::deferred $iterm $first
      return
    }
    default {
      error "unknown patch reference $reference"
    }
  }
  $iterm connect $net
  touch $net
}

# Add the new registers, scan flops in place of plain ones
# Brackets in a register's name are escaped, as the released registers
# have them from the netlist: unescaped, DEF and SPEF readers took them for
# a bus index, and sign-off's parasitics missed the new registers.
foreach entry $eco_registers {
  lassign $entry name master
  set inst [odb::dbInst_create $block [$db findMaster [scan_master $master]] [string map {[ \\[ ] \\]} $name]]
  lappend added $inst
}

# Copy the cones, noting where each copied gate's released twin stands
set twin_points [dict create]
foreach entry $eco_cells {
  lassign $entry name master pins twin
  set twin_inst [expr {$twin eq "" ? "NULL" : [$block findInst $twin]}]
  if {$twin_inst ne "NULL"} {
    set box [$twin_inst getBBox]
    dict set twin_points $name [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  lappend added $inst
  foreach {pin reference} $pins {
    connect_reference [$inst findITerm $pin] $reference
  }
}

# Move the changed pins to the copied cones
set seeds {}
foreach entry $eco_endpoints {
  lassign $entry name pin reference
  set iterm [[$block findInst $name] findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    lappend seeds [$old getName]
    $iterm disconnect
  }
  connect_reference $iterm $reference
}
puts "pins moved to the copied cones: [llength $eco_endpoints]"

# Sweep the cells that drive nothing any more, repeatedly
# Registers, macros, clock tree cells and taps stay. A net that feeds only
# antenna diodes drives nothing, and its diodes go with it.
proc is_kept {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match *WELLTAP* [$master getType]]} { return 1 }
  if {[regexp {__(s?df|s?dl|sdlclkp|tapvpwrvgnd)} [$master getName]]} { return 1 }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 1 }
  }
  return 0
}

proc is_diode {inst} {
  string match *__diode_* [[$inst getMaster] getName]
}

proc drives_something {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} continue
    if {[llength [$net getBTerms]]} { return 1 }
    foreach other [$net getITerms] {
      if {$other ne $iterm && ![is_diode [$other getInst]]} { return 1 }
    }
  }
  return 0
}

set work {}
foreach name $seeds {
  foreach iterm [[$block findNet $name] getITerms] {
    if {[$iterm isOutputSignal]} { lappend work [[$iterm getInst] getName] }
  }
}
set removed {}
while {[llength $work]} {
  set inst [$block findInst [lindex $work 0]]
  set work [lrange $work 1 end]
  if {$inst eq "NULL" || [is_kept $inst] || [drives_something $inst]} continue
  set outputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal]} {
      lappend outputs $net
      continue
    }
    touch $net
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { lappend work [[$other getInst] getName] }
    }
  }
  foreach net $outputs {
    foreach other [$net getITerms] {
      set load [$other getInst]
      if {$load ne $inst && [is_diode $load]} {
        lappend removed "[$load getName] [[$load getMaster] getName]"
        odb::dbInst_destroy $load
      }
    }
  }
  lappend removed "[$inst getName] [[$inst getMaster] getName]"
  odb::dbInst_destroy $inst
  foreach net $outputs {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
  }
}
puts "dead cells swept: [llength $removed]"

# Start each new register at the median of the released registers of its placement group
# The group is the first of the released flow's regions that names the
# register, else its unit. The summer's new registers so join its output
# registers in the east region, not its landing registers.
proc center_of_inst {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc median {values} {
  set sorted [lsort -integer $values]
  lindex $sorted [expr {[llength $sorted] / 2}]
}

proc placement_group {name} {
  foreach {group side bottom top patterns} $::region_groups {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { return $group }
    }
  }
  return [lindex [split $name .] 0]
}

set new_names [dict create]
foreach inst $added {
  dict set new_names [$inst getName] 1
}
set group_points [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $new_names [$inst getName]] || ![string match *.* [$inst getName]]} continue
  dict lappend group_points [placement_group [$inst getName]] [center_of_inst $inst]
}
set position [dict create]
foreach entry $eco_registers {
  set name [lindex $entry 0]
  set group [placement_group $name]
  if {![dict exists $group_points $group]} { error "no released registers of group $group to place $name beside" }
  set points [dict get $group_points $group]
  dict set position [[$block findInst $name] getName] \
    [list [median [lmap point $points {lindex $point 0}]] [median [lmap point $points {lindex $point 1}]]]
}

# Place each copied cell at the mean of the pins that it connects to
# The released cells hold still, and the mean is taken again until it settles.
proc neighbours {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach other [$net getITerms] {
      if {$other eq $iterm} continue
      if {![$iterm isOutputSignal] && ![$other isOutputSignal]} continue
      lappend points [[$other getInst] getName]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend points [list [$box xMin] [$box yMin]]
    }
  }
  return $points
}

set cells {}
foreach entry $eco_cells {
  lappend cells [lindex $entry 0]
}
foreach name $cells {
  set inst [$block findInst $name]
  set links($name) {}
  foreach point [neighbours $inst] {
    if {[llength $point] == 2} {
      lappend links($name) $point
    } elseif {[dict exists $new_names $point]} {
      lappend links($name) $point
    } else {
      lappend links($name) [center_of_inst [$block findInst $point]]
    }
  }
}
# A copied gate whose twin stands starts beside it and holds still here
set core [$block getCoreArea]
set free_cells {}
foreach name $cells {
  if {[dict exists $twin_points $name]} {
    dict set position $name [dict get $twin_points $name]
  } else {
    dict set position $name [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
    lappend free_cells $name
  }
}
puts "copied gates beside their released twins: [dict size $twin_points], placed by their pins: [llength $free_cells]"
for {set round 0} {$round < 200} {incr round} {
  foreach name $free_cells {
    set xs {}
    set ys {}
    foreach link $links($name) {
      if {[llength $link] == 2} {
        lassign $link x y
      } elseif {[dict exists $position $link]} {
        lassign [dict get $position $link] x y
      } else {
        continue
      }
      lappend xs $x
      lappend ys $y
    }
    if {[llength $xs]} {
      dict set position $name [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
        [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
  }
}

# Put each tie cell at its load
foreach {tie load} $ties {
  set owner [[$load getInst] getName]
  if {[dict exists $position $owner]} {
    dict set position [$tie getName] [dict get $position $owner]
  } else {
    dict set position [$tie getName] [center_of_inst [$load getInst]]
  }
}

# Legalize the new cells beside the locked released cells
foreach inst $added {
  lassign [dict get $position [$inst getName]] x y
  set master [$inst getMaster]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], int($x - [$master getWidth] / 2)))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], int($y - [$master getHeight] / 2)))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
set start [start_instances]

# Spread the other new cells with the placer around the locked cells
# Legalized from their mean places alone, the copied adder's cells landed
# hundreds of microns apart where the mean places met in the channels. The
# new registers and the gates beside their twins hold still meanwhile: let
# loose, the placer took the clip counter to the landing registers, and
# setup missed by 2.5 ns instead of 0.15 ns.
set held $start
foreach entry $eco_registers {
  lappend held [$block findInst [lindex $entry 0]]
}
foreach name [dict keys $twin_points] {
  lappend held [$block findInst $name]
}
if {[llength $free_cells]} {
  set locked [lock_cells $held]
  global_placement -incremental -skip_io -density $place_density -keep_resize_below_overflow 0
  unlock_cells $locked
}
place_new_cells $start

# Buffer the long new nets on the placement, before they are routed
# Once routed, repair cuts no net for its length, and the read path's nets
# from the summer to the register port kept 1.9 mm unbuffered over the
# partitions, at 0.6 ns of slew. The slew and capacitance margins wait for
# the routed repairs: taken here, their buffers cost the clip counter 0.12 ns.
estimate_parasitics -placement
hold_start $start [dict keys $touched]
repair_design -max_wire_length $eco_max_wire_length -max_utilization $max_utilization
release_start $start
place_new_cells $start

# Connect the waiting pins to the nearest net of the same signal
proc distance {a b} {
  lassign [center_of_inst $a] ax ay
  lassign [center_of_inst $b] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

set clock_loads [dict create]
set scan_enable_pins {}
foreach inst $start {
  set pin [$inst findITerm SCE]
  if {$pin ne "NULL" && [$pin getNet] ne "NULL"} { lappend scan_enable_pins $pin }
}
# Registers in the fan-in of a flop's data pins, found back through gates
proc fanin_registers {inst} {
  set found [dict create]
  set seen [dict create]
  set queue {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SCD SCE}} { lappend queue $iterm }
  }
  while {[llength $queue] && [dict size $seen] < 5000} {
    set queue [lassign $queue iterm]
    set net [$iterm getNet]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set source [$driver getInst]
      if {[[$source getMaster] isBlock]} continue
      if {[$source findITerm CLK] ne "NULL"} {
        dict set found [$source getName] 1
        continue
      }
      foreach input [$source getITerms] {
        if {[$input isInputSignal]} { lappend queue $input }
      }
    }
  }
  return $found
}

# Clock pins of the registers that a new flop reads, where it reads any on these pins
# A new flop on the leaf of the registers that launch into it sees no skew
# from them. On the nearest leaf the clip counter was clocked 0.29 ns before
# the summer's landing registers, and the path through the summer's adder
# missed setup by 0.02 ns on the flow's extraction.
proc fanin_clock_pins {inst pins} {
  set sources [fanin_registers $inst]
  set chosen {}
  foreach pin $pins {
    if {[dict exists $sources [[$pin getInst] getName]]} { lappend chosen $pin }
  }
  if {[llength $chosen]} { return $chosen }
  return $pins
}

# Nets under dont_touch (the clock trunk's pads) take no new loads, and a
# clock leaf takes at most eco_clock_loads of them: all on the nearest leaf,
# the summer's new flops saw 156 ps of clock slew, over the 150 ps limit.
proc nearest_pin {iterm pins} {
  set best ""
  set clock [expr {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"}]
  if {$clock} {
    set chosen [fanin_clock_pins [$iterm getInst] $pins]
    if {$chosen ne $pins} {
      set best [nearest_pin_of $iterm $chosen $clock]
      if {$best ne ""} { return $best }
    }
  }
  return [nearest_pin_of $iterm $pins $clock]
}

proc nearest_pin_of {iterm pins clock} {
  set best ""
  foreach pin $pins {
    if {[[$pin getNet] isDoNotTouch]} continue
    if {$clock && [dict exists $::clock_loads [[$pin getNet] getName]]
        && [dict get $::clock_loads [[$pin getNet] getName]] >= $::eco_clock_loads} continue
    set length [distance [$iterm getInst] [$pin getInst]]
    if {$best eq "" || $length < $best_length} {
      set best $pin
      set best_length $length
    }
  }
  return $best
}

# Join the data pins first, so that the clock pins find the new flops' fan-in complete
set data_pins {}
set clock_pins {}
foreach {iterm peers} $deferred {
  if {[[$iterm getMTerm] getName] eq "CLK"} {
    lappend clock_pins $iterm $peers
  } else {
    lappend data_pins $iterm $peers
  }
}
foreach {iterm peers} [concat $data_pins $clock_pins] {
  if {$peers eq "scan_enable"} {
    set pins $scan_enable_pins
  } else {
    set pins {}
    foreach peer $peers {
      set slash [string last / $peer]
      set peer_inst [$block findInst [string range $peer 0 [expr {$slash - 1}]]]
      lappend pins [$peer_inst findITerm [string range $peer [expr {$slash + 1}] end]]
    }
  }
  set pin [nearest_pin $iterm $pins]
  if {$pin eq ""} { error "no net to join [[$iterm getInst] getName]/[[$iterm getMTerm] getName] to" }
  set net [$pin getNet]
  if {[[$iterm getMTerm] getName] eq "CLK"} { dict incr clock_loads [$net getName] }
  $iterm connect $net
  touch $net
}
puts "pins joined to the nearest net of their signal: [expr {[llength $deferred] / 2}]"

# Scan enable of the new flops
set new_flops {}
foreach entry $eco_registers {
  set inst [$block findInst [lindex $entry 0]]
  if {[$inst findITerm SCD] ne "NULL"} {
    lappend new_flops $inst
    set net [[nearest_pin [$inst findITerm SCE] $scan_enable_pins] getNet]
    [$inst findITerm SCE] connect $net
    touch $net
  }
}

# Splice the new flops of each unit into the nearest chain link of their clock domain
# The link is cut at a released flop whose scan input comes, through
# buffers, from another released flop that is no synchronizer first stage.
proc scan_source {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]]} { return port }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    if {[$driver findITerm SCD] ne "NULL"} { return $driver }
    if {![regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)} [[$driver getMaster] getName]]} { return "" }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc is_first_stage {inst} {
  foreach pattern $::sync_first_stage_patterns {
    if {[string match $pattern [$inst getName]]} { return 1 }
  }
  return 0
}

set groups [dict create]
foreach {name root} $eco_register_domains {
  set inst [$block findInst $name]
  if {$inst in $new_flops} { dict lappend groups [list $root [lindex [split $name .] 0]] $inst }
}
set eco_domain_flops [dict create {*}$eco_domains]
dict for {group flops} $groups {
  lassign $group root unit
  set x 0
  set y 0
  foreach inst $flops {
    lassign [center_of_inst $inst] fx fy
    set x [expr {$x + $fx / [llength $flops]}]
    set y [expr {$y + $fy / [llength $flops]}]
  }
  set candidates {}
  foreach peer [dict get $eco_domain_flops $root] {
    set peer_inst [$block findInst $peer]
    if {$peer_inst eq "NULL" || [$peer_inst findITerm SCD] eq "NULL"} continue
    lassign [center_of_inst $peer_inst] px py
    lappend candidates [list [expr {abs($px - $x) + abs($py - $y)}] $peer_inst]
  }
  set link ""
  foreach candidate [lsort -real -index 0 $candidates] {
    set after [lindex $candidate 1]
    set net [[$after findITerm SCD] getNet]
    if {$net eq "NULL"} continue
    set before [scan_source $net]
    if {$before eq "" || ($before ne "port" && [is_first_stage $before])} continue
    set link $after
    break
  }
  if {$link eq ""} { error "no chain link of domain $root to splice the flops of $unit into" }

  # Order the new flops from the link's start, nearest first
  set incoming [[$link findITerm SCD] getNet]
  set order {}
  set last $link
  set left $flops
  while {[llength $left]} {
    set best [lindex $left 0]
    foreach inst $left {
      if {[distance $inst $last] < [distance $best $last]} { set best $inst }
    }
    lappend order $best
    set last $best
    set left [lsearch -all -inline -not -exact $left $best]
  }
  [$link findITerm SCD] disconnect
  set previous $incoming
  foreach inst $order {
    [$inst findITerm SCD] connect $previous
    touch $previous
    set previous [[$inst findITerm Q] getNet]
    if {$previous eq "NULL"} {
      set previous [new_net ${eco_prefix}q_[incr net_count]]
      [$inst findITerm Q] connect $previous
    }
  }
  [$link findITerm SCD] connect $previous
  touch $previous
  puts "chain of $root cut before [$link getName]: [llength $order] new flops of $unit spliced in"
}

# Supplies of the new cells
global_connect

# Report the new and the removed cells and the nets whose pins changed
set lines {}
foreach inst $added {
  lassign [$inst getLocation] x y
  lappend lines [format "%s %s %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
write_lines $report_dir/eco_added.txt $lines
write_lines $report_dir/eco_removed.txt $removed
set names {}
foreach name [dict keys $touched] {
  if {[$block findNet $name] ne "NULL"} { lappend names $name }
}
write_lines $report_dir/eco_nets.txt [lsort $names]
puts "cells added: [llength $added], removed: [llength $removed], nets with changed pins: [llength $names]"
save_stage 1_patch
