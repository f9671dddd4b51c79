# Slack through the nets of the trigger edge change on the routed top

source [file join [file dirname [info script]] .. flow top load.tcl]
read_abstracts

# Time one mode at one corner, as sign-off does
# Sign-off reads one corner at a time; with several corners loaded the timer
# mixes the latency of the converter clocks.
set mode $::env(TE_STUDY_MODE)
set study_corner $::env(TE_STUDY_CORNER)
set ::env(MODE) $mode
set ::env(BLFF_FLOW) 0
read_views $study_corner
read_db $build_dir/7_fill.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Parasitics: the corner's extracted wires, or the placement estimate where the mapping is tried
set estimate [expr {[info exists ::env(TE_STUDY_MAPPING)] && $::env(TE_STUDY_MAPPING) ne ""}]
if {$estimate} {
  source $wire_rc_file
  estimate_parasitics -placement
  puts "parasitics estimated from placement, before and after $::env(TE_STUDY_MAPPING)"
} elseif {[info exists ::env(TE_STUDY_SPEF)] && $::env(TE_STUDY_SPEF) ne ""} {
  read_spef $::env(TE_STUDY_SPEF)
  puts "parasitics of $study_corner read from $::env(TE_STUDY_SPEF)"
} else {
  extract_parasitics -ext_model_file [dict get $rcx_rules_by_corner $study_corner]
  puts "parasitics of $study_corner extracted with [dict get $rcx_rules_by_corner $study_corner]"
}

# Worst path of one kind through a net or pin, as slack, start and end
proc worst_through {object delay} {
  set paths [find_timing_paths -through $object -path_delay $delay -group_path_count 1 -sort_by_slack]
  set best ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$best eq "" || $slack < [lindex $best 0]} {
      set best [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  if {$best eq ""} { return [list none - -] }
  return [list [format %.3f [lindex $best 0]] {*}[lrange $best 1 2]]
}

# Largest slew on the pins of a net
proc net_slew {net} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $net] {
    foreach edge {slew_max_rise slew_max_fall} {
      set worst [expr {max($worst, [get_property $pin $edge])}]
    }
  }
  return [format %.3f $worst]
}

# Report a list of nets and pins, given as kind and name
proc report_objects {objects phase out} {
  global mode study_corner
  set missing 0
  foreach line $objects {
    lassign $line kind name
    if {$kind eq "net"} {
      set object [get_nets -quiet $name]
    } else {
      set object [get_pins -quiet $name]
    }
    if {[llength $object] != 1} {
      puts "not found: $kind $name"
      incr missing
      continue
    }
    set setup [worst_through $object max]
    set hold [worst_through $object min]
    set slew [expr {$kind eq "net" ? [net_slew $object] : "-"}]
    puts $out [join [list $phase $mode $study_corner $kind $name $slew {*}$setup {*}$hold] "\t"]
    puts [format "%-7s %-12s %-13s %-4s %-30s slew %6s setup %8s  hold %8s" $phase $mode $study_corner $kind $name \
      $slew [lindex $setup 0] [lindex $hold 0]]
  }
  return $missing
}

# Apply the mapping to the database in memory, which is never written
# The spare gates and their tie nets are held against repair; the hold is
# taken off the cells and nets that the mapping moves.
proc apply_mapping {path} {
  set block [ord::get_db_block]
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  set new_nets {}
  foreach line $lines {
    set line [string trim [lindex [split $line "#"] 0]]
    if {$line eq ""} continue
    if {[lindex $line 0] eq "net"} {
      odb::dbNet_create $block [lindex $line 1]
      lappend new_nets [list net [lindex $line 1]]
      continue
    }
    lassign $line operation inst_name pin_name net_name
    set inst [$block findInst $inst_name]
    set net [$block findNet $net_name]
    if {$operation ne "connect" || $inst eq "NULL" || $net eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
      error "mapping: cannot apply '$line'"
    }
    set iterm [$inst findITerm $pin_name]
    if {[$inst isDoNotTouch]} {
      unset_dont_touch [get_cells $inst_name]
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      if {[$old isDoNotTouch]} {
        unset_dont_touch [get_nets [$old getName]]
      }
      $iterm disconnect
    }
    $iterm connect $net
  }
  return $new_nets
}

# Report each net and cut pin of the study
set list_file [open $::env(TE_STUDY_NETS)]
set objects [split [string trim [read $list_file]] "\n"]
close $list_file
set out [open $::env(TE_STUDY_OUT) w]
if {$estimate} {
  set missing [report_objects $objects before $out]
  set new_nets [apply_mapping $::env(TE_STUDY_MAPPING)]
  estimate_parasitics -placement
  set after {}
  foreach line $objects {
    if {[lindex $line 0] eq "net"} { lappend after $line }
  }
  incr missing [report_objects [concat $after $new_nets] after $out]
} else {
  set missing [report_objects $objects routed $out]
}
close $out
if {$missing} {
  error "$missing nets or pins of the study not found in the routed top"
}
puts "slack through [llength $objects] nets and pins written to $::env(TE_STUDY_OUT)"
