source $::env(PROJECT_ROOT)/scripts/handoff_libraries.tcl

set corner $::env(CORNER)
set work $::env(HANDOFF_WORK)
read_corner_libraries $corner $work
read_db $::env(FINAL_DB)

# The port delays and loads are set below for each measurement. The interface's
# driver stays on the data inputs, so that the port nets are timed through their
# resistance as in flat timing. write_timing_model counts a clock port's driving cell
# into every arc, so the clock ports have none.
set input [open $::env(SDC)]
set lines [split [read $input] \n]
close $input
set lines [lsearch -all -inline -not -regexp $lines {^\s*(set_input_delay|set_output_delay|set_load)\s}]
set lines [lmap line $lines { regsub {^(\s*set_driving_cell\s.*)\[all_inputs\]} $line {\1[all_inputs -no_clocks]} }]
set sdc $work/func_model_$corner.sdc
set output [open $sdc w]
puts $output [join $lines \n]
close $output
read_sdc $sdc
read_spef $::env(FINAL_SPEF)

# the tree's latency from the clock port in, without any source latency
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# write_timing_model sets the SDC's derates aside while it writes, so its arcs are
# nominal whatever the session holds.
set raw $work/gooding_mud_${corner}_raw.lib
write_timing_model -library_name gooding_mud_$corner -cell_name gooding_mud $raw

# arcs of the written model
set input [open $raw]
set text [read $input]
close $input
set arcs {}
set capacitance {}
set pin ""
set clock ""
foreach line [split $text \n] {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set clock ""
  } elseif {[regexp {^\s*bus\(} $line]} {
    set pin ""
    set clock ""
  } elseif {[regexp {^\s*capacitance : ([-0-9.]+);} $line -> value] && $pin ne ""} {
    dict set capacitance $pin $value
  } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> clock]} {
  } elseif {[regexp {^\s*timing_type : (\w+)} $line -> type] && $clock ne ""} {
    dict lappend arcs $type [list $pin $clock]
  }
}
foreach type [dict keys $arcs] {
  if {$type ni {setup_rising hold_rising rising_edge}} {
    error "no measurement for the model's $type arcs"
  }
}

set_clock_uncertainty 0 [all_clocks]
set derates [lsearch -all -inline -regexp $lines {^\s*set_timing_derate\s}]
if {![llength $derates]} {
  error "the SDC holds no on-chip variation derate"
}

# Setup is the margin of the slowest path from the port, and hold that of the
# fastest, each in ps with the first pin past the port and its arrival, or empty where
# an exception of the SDC leaves no path. The port's own point reads no arrival, so the
# driver's delay is read at the pin after it.
proc input_margin {port clock edge delay} {
  set ends [find_timing_paths -${edge}_from $port -to $clock -path_delay $delay]
  if {![llength $ends]} {
    return {}
  }
  set end [lindex $ends 0]
  foreach point [get_property $end points] {
    if {[get_full_name [get_property $point pin]] ne [get_full_name $port]} {
      break
    }
  }
  set pin [get_property $point pin]
  set arrival [get_property $point arrival]
  if {$delay eq "max"} {
    return [list [expr {[get_property $clock period] - [get_property $end slack]}] $pin $arrival]
  }
  return [list [expr {-[get_property $end slack]}] $pin $arrival]
}

# The top level times its driver into the model's pin as one lumped capacitance. The
# last pass measures that delay with each port net's parasitics overridden by a load of
# the pin's capacitance, so that the port wire's own delay stays in the checks.
set checks {}
set sinks {}
foreach flavor {nominal derated lumped} {
  if {$flavor eq "nominal"} {
    unset_timing_derate
  } elseif {$flavor eq "derated"} {
    foreach command $derates {
      eval $command
    }
  } else {
    dict for {port sink} $sinks {
      set net [lindex [get_nets -of_objects $sink] 0]
      set pin_load [sta::capacitance_sta_ui [$net pin_capacitance [sta::cmd_scene] max]]
      set_load [expr {[dict get $capacitance $port] - $pin_load}] $net
    }
  }
  foreach clock [all_clocks] {
    set name [get_property $clock name]
    set ports [lsort -unique [lmap arc [concat [dict get $arcs setup_rising] [dict get $arcs hold_rising]] {
      if {[lindex $arc 1] ne $name} { continue }
      lindex $arc 0
    }]]
    if {![llength $ports]} {
      continue
    }
    set_input_delay 0 -clock $clock [get_ports $ports]
    foreach port $ports {
      foreach edge {rise fall} {
        foreach {check delay} {setup max hold min} {
          set margin [input_margin [get_ports $port] $clock $edge $delay]
          dict set checks $flavor $check $port $name $edge $margin
          if {[llength $margin]} {
            dict set sinks $port [lindex $margin 1]
          }
        }
      }
    }
    unset_input_delay -clock $clock [get_ports $ports]
  }
}

# clock to output at each external load, nominal
unset_timing_derate
set loads {0 2.5 5 10 20 40 80}
set outputs {}
foreach arc [dict get $arcs rising_edge] {
  lassign $arc port name
  set_output_delay 0 -clock $name -add_delay [get_ports $port]
}

# set_load keeps the port nets' parasitics as reduced for the load before, so the
# parasitics are dropped and read again at each load.
foreach load $loads {
  set_load $load [get_ports [lmap arc [dict get $arcs rising_edge] { lindex $arc 0 }]]
  sta::network_changed_non_sdc
  read_spef $::env(FINAL_SPEF)
  foreach arc [dict get $arcs rising_edge] {
    lassign $arc port name
    set clock [get_clocks $name]
    foreach edge {rise fall} {
      set ends [find_timing_paths -from $clock -${edge}_to [get_ports $port] -path_delay max]
      if {![llength $ends]} {
        error "no path from $name to $port ($edge)"
      }
      dict lappend outputs [list $port $name delay_$edge] [expr {[get_property $clock period] - [get_property [lindex $ends 0] slack]}]
      dict lappend outputs [list $port $name slew_$edge] [get_property [get_ports $port] slew_max_$edge]
    }
  }
}

# The model's checks take the derated margins of the block, without the driver's delay
# into the lumped pin, which the top level times itself. The written arcs hold the driver,
# and differ from the nominal margins above only where an exception ends a path. An
# arc that the SDC leaves without a path (the resets' hold) stays as written.
set log [open $work/liberty_$corner.tsv w]
puts $log [join {pin clock arc edge written nominal derated driver model} \t]
set result {}
set pin ""
set clock ""
set type ""
set table ""
foreach line [split $text \n] {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set clock ""
    set type ""
  } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> clock]} {
  } elseif {[regexp {^\s*timing_type : (\w+)} $line -> type]} {
  } elseif {[regexp {^\s*(\w+)\((\w+)\) \{} $line -> table]} {
  } elseif {$clock ne "" && $type in {setup_rising hold_rising} && [regexp {^(\s*values\(")([-0-9.]+)("\);)} $line -> head written tail]} {
    set check [lindex [split $type _] 0]
    set edge [lindex [split $table _] 0]
    set nominal [lindex [dict get $checks nominal $check $pin $clock $edge] 0]
    set derated [lindex [dict get $checks derated $check $pin $clock $edge] 0]
    set driver [lindex [dict get $checks lumped $check $pin $clock $edge] 2]
    if {[llength $nominal] && [llength $derated] && [llength $driver]} {
      set model [expr {$written + $derated - $nominal + ($check eq "setup" ? -$driver : $driver)}]
      puts $log [join [list $pin $clock $check $edge $written $nominal $derated $driver [format %.5f $model]] \t]
      set line [format "%s%.5f%s" $head $model $tail]
    } else {
      puts $log [join [list $pin $clock $check $edge $written none none none $written] \t]
    }
  } elseif {$clock ne "" && $type eq "rising_edge" && [regexp {^(\s*)index_1\(} $line -> indent]} {
    set points [lmap load $loads { format %.5f [expr {[dict get $capacitance $pin] + $load}] }]
    set line "${indent}index_1(\"[join $points {, }]\");"
  } elseif {$clock ne "" && $type eq "rising_edge" && [regexp {^(\s*)values\(} $line -> indent]} {
    regexp {^(cell|rise|fall)_(rise|fall|transition)$} $table -> first second
    set key [expr {$first eq "cell" ? "delay_$second" : "slew_$first"}]
    set line "${indent}values(\"[join [lmap value [dict get $outputs [list $pin $clock $key]] { format %.5f $value }] ,]\");"
  }
  lappend result $line
}
close $log

# header
set output [open $::env(LIBERTY_OUT) w]
puts $output "/* Timing model of gooding_mud in mode func at $corner, written by write_timing_model
   from the routed layout with its extracted parasitics, with its checks and output
   tables measured again by scripts/handoff_liberty.tcl.
   Setup, hold and clock to output include the block's clock tree from the clock port.
   Setup and hold contain the block's on-chip variation as sign-off times it, 5% on
   cells and nets and 10% on the memories, with late data against an early clock for
   setup and early data against a late clock for hold. A top level must not derate
   these checks again (no set_timing_derate -cell_check on this cell).
   Clock to output is nominal and takes the top level's own derate like any cell arc.
   It was timed at each load of its tables, so the port wire's resistance is included.
   The inputs were timed with BUFx2_ASAP7_75t_L driving each of them. The checks
   contain the port wire's delay but not the driver's delay into the pin's
   capacitance, which the top level adds itself.
   The memories have typical views only, which every corner reads, so the arcs that
   rest on the SRAMs are estimates. */"
puts -nonewline $output [join $result \n]
close $output
