source $::env(FLOORPLAN_TCL)

# Spreads the ports of one edge evenly over that edge's span, in the order given.
# West and east pins are on M4, north and south pins on M5.
proc place_edge {edge patterns} {
  set die [[ord::get_db_block] getDieArea]
  set right [ord::dbu_to_microns [$die xMax]]
  set top [ord::dbu_to_microns [$die yMax]]
  set ports {}
  foreach pattern $patterns {
    set names {}
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
    if {![llength $names]} {
      error "$edge: no port matches $pattern"
    }
    lappend ports {*}[lsort -dictionary $names]
  }
  lassign [dict get $::floorplan_pin_spans $edge] low high
  set pitch [expr {($high - $low) / [llength $ports]}]
  set index 0
  foreach port $ports {
    set along [expr {$low + ($index + 0.5) * $pitch}]
    switch $edge {
      west  { place_pin -pin_name $port -layer M4 -location [list 0 $along] -pin_size {0.2 0.024} -force_to_die_boundary }
      east  { place_pin -pin_name $port -layer M4 -location [list $right $along] -pin_size {0.2 0.024} -force_to_die_boundary }
      south { place_pin -pin_name $port -layer M5 -location [list $along 0] -pin_size {0.024 0.2} -force_to_die_boundary }
      north { place_pin -pin_name $port -layer M5 -location [list $along $top] -pin_size {0.024 0.2} -force_to_die_boundary }
    }
    incr index
  }
  puts "pins: $edge [llength $ports] at [format %.3f $pitch] um from $low to $high"
}

# sample stream
place_edge west {s_axis_tdata[*] s_axis_tuser[*] s_axis_tvalid s_axis_tlast s_axis_tready}

# llr stream
place_edge east {m_axis_tdata[*] m_axis_tuser[*] m_axis_tvalid m_axis_tlast m_axis_tready}

# ahb-lite
place_edge south {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hready hwdata[*] hclk hresetn hreadyout hresp hrdata[*]}

# clock, reset and test
place_edge north {scan_in[*] clk rst_n test_mode scan_en scan_out[*]}

# every signal port has an edge
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![llength [$bterm getBPins]]} {
    error "port [$bterm getName] has no edge"
  }
}
