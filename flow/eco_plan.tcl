# run through the flow: make eco (reads ECO_IN and ECO_ROUND_before.spef, writes
# ECO_ROUND_swaps.tsv; 5_2_route.odb and 5_4_eco in the first round)
#
# The repair is planned in a session of its own and only its result is kept: the
# resizer's trial swaps, taken back or not, dropped the routed wires of 6,281 nets
# when they ran in the session that wrote the database (run 11).
#
# The routed design is repaired by threshold-voltage swaps only: an LVT cell and its
# SLVT twin have the same outline and pins, so the routing stands and no cell moves.
# Run 11's first ECO, which also inserted buffers, stopped in the resizer (RSZ-0074:
# it could not build a buffer tree from the global routes of the routed database).
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_common.tcl]

# The constraints are those that the global route stage wrote, with the tree built.
# Reading the project's SDC on top of them left a stale reference pin of an input
# delay, and the first timing update crashed (ORD-2018).
load_design $::eco_in.odb $::eco_in_sdc.sdc

# parasitics of the routed wires
read_spef $::env(RESULTS_DIR)/${::eco_round}_before.spef
puts "== before the eco, routed parasitics"
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# The resizer works with the global router's state started, as in the flow's own
# stages; without it, repair_timing stopped with a segmentation fault on run 11.
global_route -start_incremental
repair_timing -setup -setup_margin 0 -repair_tns 100 -sequence vt_swap -skip_last_gasp \
  -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal -verbose
puts "== after the swaps, routed parasitics of the unchanged wires"
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set swaps [open $::env(RESULTS_DIR)/${::eco_round}_swaps.tsv w]
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    error "eco: [[$inst getMaster] getName] instance $name was added"
  }
  set master [[$inst getMaster] getName]
  if {$master ne [dict get $masters $name]} {
    puts $swaps "$name\t[dict get $masters $name]\t$master"
    incr count
  }
}
close $swaps
if {[llength [$block getInsts]] != [dict size $masters]} {
  error "eco: [expr {[dict size $masters] - [llength [$block getInsts]]}] instances were removed"
}
puts "eco: $count swaps planned"
