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
set routed_before [::eco_count_routed $block "before"]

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
  ::eco_swap $block $name $from $to 0
  incr swapped
}
close $file

set routed [::eco_close $block $routed_before]
puts "eco: $swapped cells swapped to a twin of another threshold voltage; all $routed signal nets keep their wires"

# The final stage extracts the layout again and reports its timing.
orfs_write_db $::env(RESULTS_DIR)/$::eco_round.odb
orfs_write_sdc $::env(RESULTS_DIR)/$::eco_round.sdc
