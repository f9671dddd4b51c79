# Connect the spare cells of the mapping on the routed top

source [file join [file dirname [info script]] load.tcl]

# Read the released routed and filled top
set start_db $::env(TE_START_DB)
read_db $start_db
set block [ord::get_db_block]
puts "read $start_db: [llength [$block getInsts]] cells, [llength [$block getNets]] nets"

# Record every cell before the change
write_lines $report_dir/start_cells.txt [cell_record]

# Declare the new nets and move the pins
set operations [read_mapping $mapping_file]
set touched [dict create]
set lifted {}
set moves {}
foreach operation $operations {
  set number [lindex $operation 0]
  switch -- [lindex $operation 1] {
    net {
      set name [lindex $operation 2]
      if {[$block findNet $name] ne "NULL"} {
        error "mapping line $number: net $name exists already"
      }
      odb::dbNet_create $block $name
      dict set touched $name new
    }
    connect {
      lassign $operation number - instance pin name
      set iterm [mapping_pin $number $instance $pin]
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "mapping line $number: no net $name, and no 'net' line declares it"
      }
      set old [$iterm getNet]
      if {$old ne "NULL" && [$old getName] eq $name} {
        error "mapping line $number: $instance/$pin is on $name already"
      }

      # Lift dont_touch, which the spare cells and their tie nets carry
      set inst [$iterm getInst]
      foreach object [list $inst $old $net] kind {cell net net} {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
          $object setDoNotTouch 0
          lappend lifted "$kind [$object getName]"
        }
      }

      if {$old ne "NULL"} {
        $iterm disconnect
        if {![dict exists $touched [$old getName]]} {
          dict set touched [$old getName] lost
        }
      }
      $iterm connect $net
      if {![dict exists $touched $name] || [dict get $touched $name] eq "lost"} {
        dict set touched $name gained
      }
      lappend moves "$instance/$pin [expr {$old eq "NULL" ? "-" : [$old getName]}] -> $name"
    }
  }
}

# Check each touched net for exactly one driver, and each new net for a load
set faults {}
dict for {name kind} $touched {
  set net [$block findNet $name]
  set drivers [net_drivers $net]
  set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - [llength $drivers]}]
  if {[llength $drivers] != 1} {
    lappend faults "net $name has [llength $drivers] drivers: $drivers"
  }
  if {$kind eq "new" && $loads < 1} {
    lappend faults "new net $name has no load"
  }
}
if {[llength $faults]} {
  foreach fault $faults {
    puts "  $fault"
  }
  error "[llength $faults] nets are not driven once after the mapping"
}

# Report the moves and the nets touched
foreach move $moves {
  puts "moved $move"
}
set counts [dict create new 0 gained 0 lost 0]
dict for {name kind} $touched {
  dict incr counts $kind
}
puts [format "nets touched: %d (new %d, existing nets that gain pins %d, that only lose pins %d)" \
  [dict size $touched] [dict get $counts new] [dict get $counts gained] [dict get $counts lost]]
write_lines $report_dir/touched_nets.txt [lmap {name kind} $touched {list $name $kind}]
write_lines $report_dir/dont_touch_lifted.txt [lsort -unique $lifted]
write_lines $report_dir/moves.txt $moves

# No cell may differ from the start
check_cells $report_dir/start_cells.txt
save_stage 1_connect
