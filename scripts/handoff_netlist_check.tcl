# The LVS netlist read back as a top level reads it: linked against the kit's LEFs
# and the memories' LEFs, with its cells counted by master against the final database
# (CELLS, written with the netlist), and every supply pin of every cell connected to
# VDD or VSS. Any difference stops the session; REPORT_OUT is written only on a pass.
set lefs $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lefs/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeram_256x64 fakeram_256x128
             fakeram7_128x64} {
  read_lef $lefs/$lef.lef
}
read_verilog $::env(NETLIST)
link_design gooding_mud
set block [ord::get_db_block]

set expected [dict create]
set input [open $::env(CELLS)]
foreach line [split [string trim [read $input]] \n] {
  set words [split $line \t]
  if {[llength $words] != 2 || ![string is integer -strict [lindex $words 1]]} {
    error "netlist check: cannot read '$line' in $::env(CELLS)"
  }
  dict set expected {*}$words
}
close $input

set found [dict create]
set unconnected {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict incr found [$master getName]
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $want} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}

set differences {}
foreach master [lsort -unique [concat [dict keys $expected] [dict keys $found]]] {
  set want [expr {[dict exists $expected $master] ? [dict get $expected $master] : 0}]
  set have [expr {[dict exists $found $master] ? [dict get $found $master] : 0}]
  if {$want != $have} {
    lappend differences "$master $have (database $want)"
  }
}
if {[llength $differences]} {
  error "netlist check: cells by master differ from the database: [join [lrange $differences 0 4] {, }]"
}
if {[llength $unconnected]} {
  error "netlist check: [llength $unconnected] supply pins not on VDD or VSS: [join [lrange $unconnected 0 4] {, }]"
}
set total [tcl::mathop::+ {*}[dict values $found]]
set output [open $::env(REPORT_OUT) w]
puts $output "LVS netlist linked against the LEFs: $total cells of [dict size $found] masters, as in the\
  final database; every supply pin on VDD or VSS; [llength [$block getNets]] nets"
close $output
puts "netlist check: $total cells, [dict size $found] masters, as in the database"
