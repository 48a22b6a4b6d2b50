# run through the flow: make eco (reads 5_4_eco.odb and 5_5_eco_fix.tsv, writes
# 5_5_eco_fix.odb)
#
# Applies the plan of eco_fix_plan.tcl. Swaps keep every wire: a twin of another
# threshold voltage has the same pins, and a hold buffer of the buffer's outline is
# taken only where every via on its pins still lands on the same pin, clear of its other
# shapes. A moved clock buffer is legalized around the locked rest, its two nets are
# taken out and routed again, and the router's other wires stay as they are.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_common.tcl]
load_design 5_4_eco.odb 5_4_eco.sdc

set db [ord::get_db]
set block [ord::get_db_block]

set routed_before [::eco_count_routed $block "before"]

set swaps {}
set moves {}
set file [open $::env(RESULTS_DIR)/5_5_eco_fix.tsv]
foreach line [split [string trim [read $file]] \n] {
  if {$line eq ""} {
    continue
  }
  set words [split $line \t]
  switch -- [lindex $words 0] {
    swap {
      if {[llength $words] != 5} {
        error "eco: cannot read '$line' in 5_5_eco_fix.tsv"
      }
      lappend swaps [lrange $words 1 3]
    }
    move {
      if {[llength $words] != 5 || ![string is integer -strict [lindex $words 2]]
          || ![string is integer -strict [lindex $words 3]]} {
        error "eco: cannot read '$line' in 5_5_eco_fix.tsv"
      }
      lappend moves [lrange $words 1 3]
    }
    default {
      error "eco: cannot read '$line' in 5_5_eco_fix.tsv"
    }
  }
}
close $file

# swaps, wires kept
foreach swap $swaps {
  lassign $swap name from to
  set vias [::eco_swap $block $name $from $to 1]
  puts "eco: $name $from -> $to[expr {$vias ? ", $vias vias checked on new pin shapes" : ""}]"
}

# moves, with their nets routed again
if {[llength $moves]} {
  remove_fillers
  global_route -start_incremental
  set moved {}
  foreach move $moves {
    lassign $move name x y
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst getPlacementStatus] ne "PLACED"} {
      error "eco: no placed instance $name to move"
    }
    lappend moved $inst
  }
  foreach move $moves {
    lassign $move name x y
    [$block findInst $name] setLocation $x $y
  }
  ::eco_legalize $block $moved
  set nets 0
  foreach inst $moved {
    lassign [$inst getLocation] x y
    puts [format "eco: %s placed at (%.3f, %.3f) um" [$inst getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr nets
      }
    }
  }
  puts "eco: [llength $moved] cells moved, $nets nets are routed again"
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_fix.rpt
  ::eco_detailed_route $block $::env(REPORTS_DIR)/5_5_eco_fix_drc.rpt
}

set routed [::eco_close $block $routed_before]
puts "eco: [llength $swaps] swaps, [llength $moves] moves; all $routed signal nets are routed"

orfs_write_db $::env(RESULTS_DIR)/5_5_eco_fix.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_5_eco_fix.sdc
