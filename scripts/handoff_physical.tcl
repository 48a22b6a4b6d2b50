read_db $::env(FINAL_DB)

# The abstract covers every layer that the block uses, M8 and M9 of its own mesh too,
# so a top level routes round it and reaches it only at its pins.
write_abstract_lef -bloat_occupied_layers $::env(LEF_OUT)

# Fill, tap and decap cells have supply pins only. LVS needs them, simulation doesn't.
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] { $inst getMaster }]] {
  set signals [lsearch -all -inline -not -regexp [lmap term [$master getMTerms] { $term getSigType }] {^(POWER|GROUND)$}]
  if {![llength $signals]} {
    lappend physical [$master getName]
  }
}
puts "physical-only masters: [lsort $physical]"
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
write_verilog -include_pwr_gnd $::env(LVS_NETLIST_OUT)

# cells by master, for the read-back of the LVS netlist
set counts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict incr counts [[$inst getMaster] getName]
}
set output [open $::env(CELLS_OUT) w]
dict for {master count} $counts {
  puts $output "$master\t$count"
}
close $output
