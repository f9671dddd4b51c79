# Scan procedures shared by both levels

# Net on an iterm or bterm, made if it has none
proc net_of {term name} {
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $term connect $net
  }
  return $net
}

# Swap each flop for its mux-D scan twin, keeping name and connections
proc swap_scan_flops {scan_enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]

  # find the scan enable net
  set scan_enable [net_of [$block findBTerm $scan_enable_port] $scan_enable_port]

  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(sky130_fd_sc_hd__)(df[a-z]+_[0-9]+)$} $master -> prefix kind]} {
      continue
    }
    set scan_master [$db findMaster ${prefix}s$kind]
    if {$scan_master eq "NULL"} {
      error "no scan twin for $master ([$inst getName])"
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_enable
    incr swapped
  }
  puts "scan flops swapped: $swapped"
}

# Stitch one chain through its flops in order, and drive the scan output through a buffer of its own
# Returns the cells that drove the tied scan output before.
proc stitch_chain {in_name out_name flops second_stage buffer_master buffer_name} {
  set db [ord::get_db]
  set block [ord::get_db_block]

  set previous [net_of [$block findBTerm $in_name] $in_name]
  foreach inst $flops {
    set scan_data [$inst findITerm SCD]
    if {[$scan_data getNet] ne "NULL"} {
      $scan_data disconnect
    }
    $scan_data connect $previous
    set previous [net_of [$inst findITerm Q] "[$inst getName]_scan_q"]
  }
  set last [lindex $flops end]
  if {[dict exists $second_stage [$last getName]]} {
    error "chain to $out_name ends on synchronizer first stage [$last getName]"
  }

  # take the old drivers off the scan output
  set old_drivers {}
  set out_net [net_of [$block findBTerm $out_name] $out_name]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend old_drivers [[$iterm getInst] getName]
      $iterm disconnect
    }
  }

  set buffer [odb::dbInst_create $block [$db findMaster $buffer_master] $buffer_name]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $out_net
  $buffer setLocation {*}[$last getLocation]
  $buffer setPlacementStatus PLACED
  return $old_drivers
}

# Remove the tie cells and buffers that drove the tied scan outputs, once nothing reads them
proc remove_dead_drivers {names} {
  set block [ord::get_db_block]
  set work [lsort -unique $names]
  while {[llength $work]} {
    set inst [$block findInst [lindex $work 0]]
    set work [lrange $work 1 end]
    if {$inst eq "NULL"} continue
    if {![regexp {__(conb|buf|clkbuf)_} [[$inst getMaster] getName]]} continue
    set loaded 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
        set loaded 1
      } else {
        odb::dbNet_destroy $net
      }
    }
    if {$loaded} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal]} continue
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { lappend work [[$other getInst] getName] }
      }
    }
    puts "removed [[$inst getMaster] getName] [$inst getName]"
    odb::dbInst_destroy $inst
  }
}

# Keep spare flops off the end of a chain
# A spare flop sits below a stopped clock gate in functional operation and
# keeps the unknown it powers up with, so a chain that ends on one leaves its
# scan output unknown after reset. Spares at the tail move ahead of the last
# flop of the function, or ahead of its first stage where it is a
# synchronizer's second stage.
proc end_on_function {order second_stage} {
  set last [llength $order]
  while {$last > 0 && [regexp {^spare_g[0-9]+_} [[lindex $order [expr {$last - 1}]] getName]]} {
    incr last -1
  }
  if {$last == 0 || $last == [llength $order]} { return $order }
  set keep [expr {$last - 1}]
  if {$keep > 0} {
    set previous [[lindex $order [expr {$keep - 1}]] getName]
    if {[dict exists $second_stage $previous] && [dict get $second_stage $previous] eq [lindex $order $keep]} {
      incr keep -1
    }
  }
  concat [lrange $order 0 [expr {$keep - 1}]] [lrange $order $last end] [lrange $order $keep [expr {$last - 1}]]
}
