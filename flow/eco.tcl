# run through the flow: make eco (reads ECO_IN and ECO_ROUND_swaps.tsv, writes
# ECO_ROUND.odb; 5_2_route.odb and 5_4_eco in the first round)
#
# The swaps that eco_plan.tcl chose are applied to the routed database by odb alone,
# with no resizer or router in the session, so that every wire stays.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_common.tcl]
load_design $::eco_in.odb $::eco_in_sdc.sdc

set db [ord::get_db]
set block [ord::get_db_block]

# Every cell keeps its place, outline and pin shapes; any other change stops the stage.
lassign [::eco_routed_signal_nets $block] routed_before unrouted_before
if {[llength $unrouted_before]} {
  error "eco: [llength $unrouted_before] signal nets have no wire before the swaps: [lrange $unrouted_before 0 4]"
}

set swapped 0
set file [open $::env(RESULTS_DIR)/${::eco_round}_swaps.tsv]
foreach line [split [string trim [read $file]] \n] {
  if {$line eq ""} {
    continue
  }
  set words [split $line \t]
  if {[llength $words] != 3} {
    error "eco: cannot read '$line' in ${::eco_round}_swaps.tsv"
  }
  lassign $words name from to
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  set old [$inst getMaster]
  set new [$db findMaster $to]
  if {[$old getName] ne $from || $new eq "NULL"} {
    error "eco: $name is [$old getName], not $from, or $to has no LEF"
  }
  if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
    error "eco: $name would change outline from $from to $to"
  }
  if {[::eco_pin_shapes $old] ne [::eco_pin_shapes $new]} {
    error "eco: $name would change pins from $from to $to"
  }
  if {![$inst swapMaster $new]} {
    error "eco: $name could not be swapped to $to"
  }
  incr swapped
}
close $file

lassign [::eco_routed_signal_nets $block] routed_after unrouted_after
if {[llength $unrouted_after] || $routed_after != $routed_before} {
  error "eco: [llength $unrouted_after] signal nets lost their wires: [lrange $unrouted_after 0 4]"
}
puts "eco: $swapped cells swapped to a twin of another threshold voltage; all $routed_after signal nets keep their wires"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# The final stage extracts the layout again and reports its timing.
orfs_write_db $::env(RESULTS_DIR)/$::eco_round.odb
orfs_write_sdc $::env(RESULTS_DIR)/$::eco_round.sdc
