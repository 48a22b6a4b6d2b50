# Each corner's timing model read back by OpenSTA, one corner a session as it was
# written: the cell gooding_mud with a pin for every port of the simulation netlist
# (NETLIST), and timing arcs. LIBERTY names the model; REPORT_OUT is written only on a
# pass.
read_liberty $::env(LIBERTY)
set cell [lindex [get_lib_cells -quiet */gooding_mud] 0]
if {$cell eq ""} {
  error "liberty check: $::env(LIBERTY) has no cell gooding_mud"
}
set pins [dict create]
foreach pin [get_lib_pins -of_objects $cell] {
  dict set pins [get_name $pin] 1
}

# ports of the netlist's top module, bus ports by bit
set input [open $::env(NETLIST)]
set text [read $input]
close $input
if {![regexp {module gooding_mud\s*\(([^;]*)\);} $text -> header]} {
  error "liberty check: $::env(NETLIST) has no module gooding_mud"
}
set ports {}
foreach {line direction range name} [regexp -all -inline {\n\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([A-Za-z_][A-Za-z0-9_]*)\s*;} $text] {
  if {$range eq ""} {
    lappend ports $name
  } else {
    regexp {\[(\d+):(\d+)\]} $range -> high low
    for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
      lappend ports "$name\[$bit\]"
    }
  }
}
if {![llength $ports]} {
  error "liberty check: no port read from $::env(NETLIST)"
}
set missing [lmap port $ports {expr {[dict exists $pins $port] ? [continue] : $port}}]
if {[llength $missing]} {
  error "liberty check: [llength $missing] ports of the netlist have no pin in the model: [join [lrange $missing 0 4] {, }]"
}
set arcs 0
foreach set [$cell timing_arc_sets] {
  incr arcs
}
if {$arcs == 0} {
  error "liberty check: the model has no timing arcs"
}
set output [open $::env(REPORT_OUT) w]
puts $output "[file tail $::env(LIBERTY)] read by OpenSTA: cell gooding_mud, [llength $ports] ports of the netlist\
  with a pin each, $arcs timing arc sets"
close $output
puts "liberty check: [llength $ports] ports, $arcs arc sets"
