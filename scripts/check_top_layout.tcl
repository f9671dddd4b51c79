# Top level layout check

# Set the folders when make has not
foreach {name value} {TOP_BUILD build/top TOP_SDC constraints/blff_top.sdc TOP_PARTITION_VIEWS build/harmonic/views} {
  if {![info exists ::env($name)]} { set ::env($name) $value }
}
source [expr {[info exists ::env(TOP_SETTINGS)] ? $::env(TOP_SETTINGS) : "flow/top/settings.tcl"}]
set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$build_dir/3_place.def"}]

# Targets
# The derivative's outline follows from its rows and the 46% target, and
# its SRAM rows stand within the partitions' span.
set utilization_target 46.0
set utilization_band 4.0
set level_targets {
  blff_top     {aspect {1.5 1.7} srams_over_partitions 0}
  blff_top_256 {aspect {1.2 1.4} srams_over_partitions 1}
}
if {![dict exists $level_targets $level]} { error "no targets for level $level" }
set aspect_range [dict get $level_targets $level aspect]
set max_plain_channel 25.0
set min_sram_channel 40.0
set min_sram_gap 60.0
set min_edge_strip 50.0
set halo_target 20.0
set halo_layers {met1 met2 met3 met4}
set scan_enable_fanout 48
set port_sides {
  north {pll_ref_clk core_rst_n reg_clk reg_rst_n reg_req reg_we reg_addr* reg_wdata* reg_ack reg_rdata*}
  west  {adc_data* adc_valid adc_cycle_start clk_out_west}
  east  {dac_data* dac_valid clk_out_east}
  south {test_clk test_mode scan_en scan_in* scan_out*}
}
set orientations {
  u_harm0 R0 u_harm1 R0 u_harm2 MX u_harm3 MX
  u_sram_gain0 MX u_sram_freq MX u_sram_gain1 MX u_sram_gain2 R0 u_sram_gain3 R0
}

set passed 0
set failed 0
proc verdict {name ok detail} {
  if {$ok} {
    incr ::passed
    puts "PASS  $name: $detail"
  } else {
    incr ::failed
    puts "FAIL  $name: $detail"
  }
}

# Read the placed top
puts "reading $def_file"
foreach lef [list $tech_lef $cell_lef $sram_lef $pll_lef $partition_lef] {
  if {![file exists $lef]} { error "missing $lef" }
  read_lef $lef
}
if {![file exists $def_file]} { error "missing $def_file" }
read_def $def_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double($::dbu)}] }
set die [$block getDieArea]
set core [$block getCoreArea]
proc find_macro {name} {
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "*$name*" [$inst getName]]} { return $inst }
  }
  error "no macro named like $name"
}
proc overlaps {a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}
proc box_of {object} {
  list [$object xMin] [$object yMin] [$object xMax] [$object yMax]
}

# Check the flow's settings
verdict "routing layers" [expr {$min_layer eq "met1" && $max_layer eq "met5" && $min_clock_layer in {met1 met2 met3}}] \
  "signals $min_layer to $max_layer, clocks from $min_clock_layer"
verdict "pin layers" [expr {$pin_ver_layer eq "met2" && $pin_hor_layer eq "met3"}] "$pin_ver_layer north and south, $pin_hor_layer west and east"
verdict "PLL halo setting" [expr {$pll_halo >= $halo_target && [lsort $pll_halo_layers] eq [lsort $halo_layers]}] \
  "$pll_halo um on $pll_halo_layers"
set top_level [[$tech findLayer met5] getRoutingLevel]
set high_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set layer [$sbox getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} { incr high_shapes }
    }
  }
}
verdict "supply layers" [expr {$high_shapes == 0}] "$high_shapes supply shapes above met5"

# Check the outline
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set aspect [expr {$die_width / $die_height}]
verdict "outline" [expr {$aspect >= [lindex $aspect_range 0] && $aspect <= [lindex $aspect_range 1]}] \
  [format "%.2f x %.2f um, %.2f:1" $die_width $die_height $aspect]

# Check the utilization of the top's own area
set own_area 0.0
set partition_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getName] eq $partition_master} {
    set partition_area [expr {$partition_area + $area}]
  } elseif {![string match "*fill*" [$master getName]] && ![string match "*decap*" [$master getName]]} {
    set own_area [expr {$own_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $own_area / ($core_area - $partition_area)}]
verdict "utilization" [expr {abs($utilization - $utilization_target) <= $utilization_band}] \
  [format "%.1f%% of the core less the partitions (target %.0f%% within %.0f points)" $utilization $utilization_target $utilization_band]

# Check the macro orientations
foreach {name orientation} $orientations {
  set inst [find_macro $name]
  verdict "orientation $name" [expr {[$inst getOrient] eq $orientation}] "[$inst getOrient], wanted $orientation"
}

# Check the SRAM port-0 edges on their grid
# The north SRAMs (MX) face port 0 north, the south ones (R0) south.
foreach {name orientation} $orientations {
  if {![string match "u_sram*" $name]} continue
  set box [[find_macro $name] getBBox]
  set edge [um [expr {$orientation eq "MX" ? [$box yMax] : [$box yMin]}]]
  set rest [expr {fmod($edge - $sram_grid_offset, $sram_grid)}]
  set ok [expr {$rest < 0.005 || $sram_grid - $rest < 0.005}]
  verdict "SRAM grid $name" $ok [format "port-0 edge %.3f um, %.3f um past a multiple of %.1f" $edge [expr {$edge - floor(($edge - $sram_grid_offset) / $sram_grid) * $sram_grid}] $sram_grid]
}

# Check the channels
proc bbox_um {name} { lmap value [box_of [[find_macro $name] getBBox]] {um $value} }
lassign [bbox_um u_harm0] h0x1 h0y1 h0x2 h0y2
lassign [bbox_um u_harm1] h1x1 h1y1 h1x2 h1y2
lassign [bbox_um u_harm2] h2x1 h2y1 h2x2 h2y2
lassign [bbox_um u_harm3] h3x1 h3y1 h3x2 h3y2
set center [expr {min($h0y1, $h1y1) - max($h2y2, $h3y2)}]
set middle [expr {min($h1x1, $h3x1) - max($h0x2, $h2x2)}]
verdict "center channel" [expr {$center > 0 && $center <= $max_plain_channel}] [format "%.2f um" $center]
verdict "middle channel" [expr {$middle > 0 && $middle <= $max_plain_channel}] [format "%.2f um" $middle]
set channel_rows 0
set center_box [list [expr {round(max($h0x1, $h2x1) * $dbu)}] [expr {round(max($h2y2, $h3y2) * $dbu)}] [expr {round(min($h1x2, $h3x2) * $dbu)}] [expr {round(min($h0y1, $h1y1) * $dbu)}]]
set middle_box [list [expr {round(max($h0x2, $h2x2) * $dbu)}] [expr {round(min($h2y1, $h3y1) * $dbu)}] [expr {round(min($h1x1, $h3x1) * $dbu)}] [expr {round(max($h0y2, $h1y2) * $dbu)}]]
foreach row [$block getRows] {
  if {[overlaps [box_of [$row getBBox]] $center_box] || [overlaps [box_of [$row getBBox]] $middle_box]} { incr channel_rows }
}
verdict "plain channels" [expr {$channel_rows == 0}] "$channel_rows rows in the center and middle channels"
foreach {sram partition side} {u_sram_gain0 u_harm0 north u_sram_freq u_harm0 north u_sram_gain1 u_harm1 north u_sram_gain2 u_harm2 south u_sram_gain3 u_harm3 south} {
  lassign [bbox_um $sram] sx1 sy1 sx2 sy2
  lassign [bbox_um $partition] px1 py1 px2 py2
  set channel [expr {$side eq "north" ? $sy1 - $py2 : $py1 - $sy2}]
  set strip [expr {$side eq "north" ? $die_height - $sy2 : $sy1}]
  verdict "SRAM channel $sram" [expr {$channel >= $min_sram_channel}] [format "%.2f um to %s" $channel $partition]
  verdict "edge strip $sram" [expr {$strip >= $min_edge_strip}] [format "%.2f um to the %s edge" $strip $side]
}
foreach {west east} {u_sram_gain0 u_sram_freq u_sram_freq u_sram_gain1} {
  set gap [expr {[lindex [bbox_um $east] 0] - [lindex [bbox_um $west] 2]}]
  verdict "SRAM gap $west $east" [expr {$gap >= $min_sram_gap}] [format "%.2f um" $gap]
}
lassign [bbox_um u_sram_freq] fx1 fy1 fx2 fy2
verdict "frequency SRAM over the join" [expr {$fx1 < $h0x2 && $fx2 > $h1x1}] [format "%.2f to %.2f across %.2f to %.2f" $fx1 $fx2 $h0x2 $h1x1]
if {[dict get $level_targets $level srams_over_partitions]} {
  foreach {sram partition} {u_sram_gain0 u_harm0 u_sram_gain1 u_harm1 u_sram_gain2 u_harm2 u_sram_gain3 u_harm3} {
    lassign [bbox_um $sram] sx1 sy1 sx2 sy2
    lassign [bbox_um $partition] px1 py1 px2 py2
    verdict "SRAM over its partition $sram" [expr {$sx1 >= $px1 && $sx2 <= $px2}] \
      [format "%.2f to %.2f within %s's %.2f to %.2f" $sx1 $sx2 $partition $px1 $px2]
  }
}

# Check the PLL corner and halo
set pll [find_macro $pll_instance]
lassign [lmap value [box_of [$pll getBBox]] {um $value}] px1 py1 px2 py2
# The PLL stands at least the halo's width, and less than 5 um more, from the west and north die edges.
set west_gap [expr {$px1 - [um [$die xMin]]}]
set north_gap [expr {[um [$die yMax]] - $py2}]
verdict "PLL corner" [expr {$west_gap >= $halo_target && $west_gap < $halo_target + 5.0 \
  && $north_gap >= $halo_target && $north_gap < $halo_target + 5.0}] \
  [format "at %.2f %.2f, %.2f um from the west edge and %.2f um from the north edge" $px1 $py2 $west_gap $north_gap]
set gain0_west [lindex [bbox_um u_sram_gain0] 0]
verdict "PLL west of u_sram_gain0" [expr {$px2 + $halo_target < $gain0_west}] \
  [format "halo to %.2f, u_sram_gain0 from %.2f" [expr {$px2 + $halo_target}] $gain0_west]
set halo_dbu [expr {round($halo_target * $dbu)}]
set halo [list [expr {round($px1 * $dbu) - $halo_dbu}] [expr {round($py1 * $dbu) - $halo_dbu}] \
  [expr {round($px2 * $dbu) + $halo_dbu}] [expr {round($py2 * $dbu) + $halo_dbu}]]
set cells_inside 0
foreach inst [$block getInsts] {
  if {$inst eq $pll} continue
  if {[overlaps [box_of [$inst getBBox]] $halo]} { incr cells_inside }
}
verdict "PLL halo cells" [expr {$cells_inside == 0}] "$cells_inside instances inside the halo"
set shapes_inside 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set layer [$sbox getTechLayer]
      if {$layer ne "NULL" && [$layer getName] in $halo_layers && [overlaps [box_of $sbox] $halo]} { incr shapes_inside }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {[$shape isVia]} continue
      if {[[$shape getTechLayer] getName] in $halo_layers && [overlaps [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] $halo]} { incr shapes_inside }
    }
  }
}
foreach row [$block getRows] {
  if {[overlaps [box_of [$row getBBox]] $halo]} { incr shapes_inside }
}
verdict "PLL halo metal" [expr {$shapes_inside == 0}] "$shapes_inside met1 to met4 shapes or rows inside the halo"
set hard_blockage 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [box_of [$blockage getBBox]] eq $halo} { set hard_blockage 1 }
}
verdict "PLL halo blockage" $hard_blockage "hard placement blockage over the halo"
set blocked_layers {}
foreach obstruction [$block getObstructions] {
  if {[box_of [$obstruction getBBox]] eq $halo} { lappend blocked_layers [[[$obstruction getBBox] getTechLayer] getName] }
}
verdict "PLL halo routing blockages" [expr {[lsort $blocked_layers] eq [lsort $halo_layers]}] "routing blockages on [lsort $blocked_layers]"

# Check the pin sides
proc side_of {bpin} {
  set box [lindex [$bpin getBoxes] 0]
  set die $::die
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}
set checked 0
set wrong {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set wanted ""
  foreach {side patterns} $port_sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set wanted $side }
    }
  }
  if {$wanted eq ""} continue
  incr checked
  foreach bpin [$bterm getBPins] {
    if {[side_of $bpin] ne $wanted} { lappend wrong "$name on [side_of $bpin]" }
  }
}
verdict "pin sides" [expr {$checked == 161 && [llength $wrong] == 0}] "$checked ports checked[expr {[llength $wrong] ? ", wrong: [lrange $wrong 0 9]" : ""}]"

# Check the supply pins
foreach {net_name sides} [list $power_net {west east} $ground_net {west east} $pll_power_net north $pll_ground_net north] {
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    verdict "supply pins $net_name" 0 "no pin"
    continue
  }
  set bad 0
  set count 0
  foreach bpin [$bterm getBPins] {
    incr count
    set box [lindex [$bpin getBoxes] 0]
    if {[[$box getTechLayer] getName] ne "met5" || [side_of $bpin] ni $sides} { incr bad }
    if {$sides eq "north" && ([um [$box xMin]] < $px1 || [um [$box xMax]] > $px2)} { incr bad }
  }
  verdict "supply pins $net_name" [expr {$count > 0 && $bad == 0}] "$count met5 pins on $sides, $bad misplaced"
}

# Check the top's scan chains
# Each chain runs from its scan input through buffers and scan flops to its
# scan output. The clock of each flop is traced back through buffers and
# clock gates to one of the two clock muxes.
proc driven_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return "NULL"
}
proc is_repeater {inst} {
  regexp {__(buf|clkbuf|bufbuf|dlygate|dlymetal|inv|clkinv|bufinv)[a-z0-9]*_[0-9]+$} [[$inst getMaster] getName]
}
proc is_inverter {inst} {
  regexp {__(inv|clkinv|bufinv)_[0-9]+$} [[$inst getMaster] getName]
}
proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 24 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "none" }
    foreach {domain pattern} $::scan_clock_muxes {
      if {[string match $pattern [$driver getName]]} { return $domain }
    }
    set next "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK A}} { set next [$iterm getNet] }
    }
    set net $next
  }
  return "none"
}
set plain_flops 0
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {__df[a-z]+_[0-9]+$} $master]} { incr plain_flops }
  if {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"} { lappend scan_flops $inst }
}
verdict "scan flops" [expr {$plain_flops == 0 && [llength $scan_flops] > 0}] \
  "[llength $scan_flops] scan flops, $plain_flops flops without scan"
set in_chain [dict create]
set chain_domains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [expr {$scan_first_port + $chain}]
  set in_name [format $scan_in_pattern $port]
  set out_name [format $scan_out_pattern $port]
  set bterm [$block findBTerm $in_name]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set flops {}
  set ended ""
  set broken ""
  set odd_links 0
  for {set step 0} {$step < 100000 && $net ne "NULL"} {incr step} {
    # Search the repeaters behind the net for the next scan data pin or the scan output
    set next ""
    set next_inversions 0
    set search [list [list $net 0]]
    while {[llength $search] && $next eq "" && $ended eq ""} {
      lassign [lindex $search 0] branch inversions
      set search [lrange $search 1 end]
      foreach bterm [$branch getBTerms] {
        if {[$bterm getName] eq $out_name} {
          set ended $out_name
          set next_inversions $inversions
        }
      }
      foreach iterm [driven_loads $branch] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD" && $next eq ""} {
          set next $inst
          set next_inversions $inversions
        } elseif {[is_repeater $inst]} {
          lappend search [list [output_net $inst] [expr {$inversions + [is_inverter $inst]}]]
        }
      }
    }
    if {$next_inversions % 2} { incr odd_links }
    if {$ended ne ""} break
    if {$next eq ""} {
      set broken [$net getName]
      break
    }
    lappend flops $next
    set net [[$next findITerm Q] getNet]
  }
  set domains [lsort -unique [lmap inst $flops {clock_domain $inst}]]
  lappend chain_domains $domains
  foreach inst $flops {
    dict incr in_chain [$inst getName]
  }
  set last [lindex $flops end]
  set last_first_stage 0
  if {$last ne ""} {
    foreach pattern $sync_first_stage_patterns {
      if {[string match $pattern [$last getName]]} { set last_first_stage 1 }
    }
  }
  set ok [expr {$ended eq $out_name && [llength $flops] > 0 && [llength $domains] == 1 && $domains ne "none" && !$last_first_stage && $odd_links == 0}]
  verdict "scan chain $in_name" $ok [format "%d flops of %s to %s%s%s%s" [llength $flops] [join $domains ,] \
    [expr {$ended eq "" ? "nowhere" : $ended}] [expr {$broken ne "" ? ", broken at $broken" : ""}] \
    [expr {$last_first_stage ? ", ends on a synchronizer's first stage" : ""}] \
    [expr {$odd_links ? ", $odd_links links inverted" : ""}]]
}
set missing 0
set repeated 0
foreach inst $scan_flops {
  if {![dict exists $in_chain [$inst getName]]} {
    incr missing
  } elseif {[dict get $in_chain [$inst getName]] > 1} {
    incr repeated
  }
}
verdict "scan chain cover" [expr {$missing == 0 && $repeated == 0}] \
  "[dict size $in_chain] flops in chains, $missing left out, $repeated in more than one"
set reg_chains 0
foreach domains $chain_domains {
  if {$domains eq "reg"} { incr reg_chains }
}
verdict "scan chain domains" [expr {$reg_chains == 1}] "$reg_chains chain of clk_reg flops alone, domains [join $chain_domains { }]"

# Check the scan enable's buffer tree
# Every scan enable pin is reached from the port through buffers, and no net
# of the tree drives more loads than the limit.
set enable_pins 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCE] ne "NULL" && [[$inst findITerm SCE] getNet] ne "NULL"} { incr enable_pins }
}
set reached 0
set tree_buffers 0
set widest 0
set work [list [[$block findBTerm $scan_enable_port] getNet]]
set port_loads [llength [driven_loads [lindex $work 0]]]
while {[llength $work]} {
  set net [lindex $work 0]
  set work [lrange $work 1 end]
  set loads [driven_loads $net]
  set widest [expr {max($widest, [llength $loads])}]
  foreach iterm $loads {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCE"} {
      incr reached
    } elseif {[is_repeater $inst]} {
      incr tree_buffers
      lappend work [output_net $inst]
    }
  }
}
verdict "scan enable tree" [expr {$reached == $enable_pins && $port_loads == 1 && $widest <= $scan_enable_fanout && $tree_buffers > 0}] \
  "$reached of $enable_pins enable pins through $tree_buffers buffers, at most $widest loads a net (limit $scan_enable_fanout), $port_loads at the port"

puts "layout check: $passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
