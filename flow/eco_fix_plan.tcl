# run through the flow: make eco (reads 5_4_eco.odb and 5_4_eco_before.spef, writes
# 5_5_eco_fix.tsv)
#
# Plans the last fixes on the routed database after the setup swaps, on routed
# parasitics, with every trial taken back. eco_fix.tcl applies the plan in a session of
# its own, since trial swaps in the session that wrote the database dropped routed
# wires in run 11.
#   swap  a cell for a twin of another threshold voltage or a hold buffer of the same
#         outline, so that its wires stay (slew, hold, and clock slew at any pin of the
#         tree);
#   move  a clock buffer that drives a register leaf from afar to its registers, so
#         that their pins sit on a short wire; its two nets are routed again.
# Each plan line is 'swap NAME FROM TO REASON' or 'move NAME X_DBU Y_DBU REASON'.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_common.tcl]
load_design 5_4_eco.odb 5_4_eco.sdc
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_before.spef
}

# Moves run only with ECO_FIX_MOVES=1 (off in the Makefile, and when it is not set).
# limits, in ps: the Liberty's 320 ps and the specification's 60 ps at clock pins,
# each less a margin for the step from this extraction to sign-off's
set slew_limit $::env(ECO_FIX_SLEW_PS)
set clock_slew_limit $::env(ECO_FIX_CLOCK_SLEW_PS)
set hold_margin $::env(ECO_FIX_HOLD_PS)

set block [ord::get_db_block]
set db [ord::get_db]

# sta's own commands give seconds
proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

proc worst {min_max} {
  return [ps [sta::worst_slack_cmd $min_max]]
}

proc fix_report {title} {
  puts [format "== %s: setup %.2f ps, hold %.2f ps, slew violations %d" $title [worst max] [worst min] \
    [sta::max_slew_violation_count]]
}

# twin of a master at another threshold voltage: LVT names end in _L, SLVT in _SL
proc vt_twin {name to} {
  global db
  if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} $name -> base vt]} {
    return ""
  }
  set twin ${base}_ASAP7_75t_$to
  if {$twin eq $name || [$db findMaster $twin] eq "NULL"} {
    return ""
  }
  return $twin
}

# hold buffers of a buffer's outline at the same threshold voltage, slowest last
proc hold_twins {name} {
  global db
  if {![regexp {^BUFx\d+f?_ASAP7_75t_(L|SL)$} $name -> vt]} {
    return {}
  }
  set master [$db findMaster $name]
  set twins {}
  foreach size {1 2 3 4} {
    set twin [$db findMaster HB${size}xp67_ASAP7_75t_$vt]
    if {$twin ne "NULL" && [$twin getWidth] == [$master getWidth] && [$twin getHeight] == [$master getHeight]} {
      lappend twins [$twin getName]
    }
  }
  return $twins
}

# get_property gives times in the Liberty's unit, ps here
proc pin_slew {pin} {
  return [get_property $pin slew_max]
}

# Setup is kept by a trial when no endpoint falls under 0 ps, and none under 0 ps falls
# further (::eco_setup_kept).
set plan {}
set before_setup [worst max]
set before_hold [worst min]
fix_report "before the fixes, routed parasitics"

# 1. Slew. The driver of each net with a pin over the limit is swapped to its faster
#    twin when that brings the net under the limit without losing setup or hold.
set over [dict create]
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input"} {
    continue
  }
  set slew [pin_slew $pin]
  if {$slew > $slew_limit} {
    set net [get_full_name [get_nets -of_objects $pin]]
    if {![dict exists $over $net] || $slew > [pin_slew [get_pins [dict get $over $net]]]} {
      dict set over $net [get_full_name $pin]
    }
  }
}
puts "eco_fix: [dict size $over] nets with a pin over $slew_limit ps of slew"
dict for {net_name pin_name} $over {
  set driver ""
  foreach pin [get_pins -of_objects [get_nets $net_name]] {
    if {[get_property $pin direction] eq "output"} {
      set driver $pin
    }
  }
  if {$driver eq ""} {
    puts "eco_fix: net $net_name has no cell driver, left"
    continue
  }
  set cell [get_cells -of_objects $driver]
  set from [get_property $cell ref_name]
  set to [vt_twin $from SL]
  if {$to eq ""} {
    puts "eco_fix: driver [get_full_name $cell] of $net_name ($from) has no faster twin, left"
    continue
  }
  set failures [::eco_setup_failures]
  set hold [worst min]
  replace_cell $cell $to
  set slew [pin_slew [get_pins $pin_name]]
  if {$slew <= $slew_limit && [::eco_setup_kept $failures] && [worst min] >= min($hold, 0)} {
    lappend plan [list swap [get_full_name $cell] $from $to "slew [format %.1f $slew] ps at $pin_name"]
    puts [format "eco_fix: %s %s -> %s, slew %.1f ps at %s" [get_full_name $cell] $from $to $slew $pin_name]
  } else {
    replace_cell $cell $from
    puts [format "eco_fix: %s -> %s leaves %.1f ps at %s or costs setup or hold, taken back" \
      [get_full_name $cell] $to $slew $pin_name]
  }
}
fix_report "after the slew swaps"

# 2. Hold. On the worst path to each endpoint under the margin, each cell of the data
#    path is tried at its slower twin (SLVT to LVT, or a buffer to the hold buffer of
#    its outline). The trial that brings the endpoint to the margin with the least
#    delay is kept, if setup is kept and no other endpoint falls under the margin.
# Path ends die with the first swap, so the endpoints and their data path cells are
# read first.
set ends {}
foreach end [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 \
  -slack_max $hold_margin] {
  set cells {}
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[[[sta::sta_to_db_inst $cell] getMaster] isSequential]} {
      continue
    }
    lappend cells [get_full_name $cell]
  }
  lappend ends [list [get_full_name [get_property $end endpoint]] $cells]
}
puts "eco_fix: [llength $ends] endpoints under $hold_margin ps of hold"
foreach entry $ends {
  lassign $entry endpoint cell_names
  set slack [get_property [get_pins $endpoint] slack_min]
  if {$slack >= $hold_margin} {
    continue
  }
  set cells [lmap name $cell_names {get_cells $name}]
  set best ""
  set failures [::eco_setup_failures]
  foreach cell $cells {
    set from [get_property $cell ref_name]
    set candidates [concat [list [vt_twin $from L]] [hold_twins $from]]
    foreach to $candidates {
      if {$to eq ""} {
        continue
      }
      # a hold buffer's pins differ: every via on them must still land clear (run 17:
      # a via of hold15942 lay on HB2xp67's obstruction)
      set inst [sta::sta_to_db_inst $cell]
      if {[::eco_pin_shapes [$inst getMaster]] ne [::eco_pin_shapes [$db findMaster $to]]
          && [catch {::eco_check_pin_access $inst [$inst getMaster] [$db findMaster $to] M1} reason]} {
        puts "eco_fix: [get_full_name $cell] -> $to refused: $reason"
        continue
      }
      set worst_hold [worst min]
      replace_cell $cell $to
      set trial [get_property [get_pins $endpoint] slack_min]
      set trial_hold [worst min]
      set kept [::eco_setup_kept $failures]
      replace_cell $cell $from
      # setup kept, the endpoint gains, and no endpoint falls below the worst
      if {!$kept || $trial <= $slack || $trial_hold < $worst_hold} {
        continue
      }
      set meets [expr {$trial >= $hold_margin}]
      if {$best eq "" || ($meets && (![lindex $best 4] || $trial < [lindex $best 3]))
          || (!$meets && ![lindex $best 4] && $trial > [lindex $best 3])} {
        set best [list $cell $from $to $trial $meets]
      }
    }
  }
  if {$best eq ""} {
    puts [format "eco_fix: no swap mends hold at %s (%.2f ps)" $endpoint $slack]
    continue
  }
  lassign $best cell from to trial
  replace_cell $cell $to
  lappend plan [list swap [get_full_name $cell] $from $to [format "hold %.2f to %.2f ps at %s" $slack $trial $endpoint]]
  puts [format "eco_fix: %s %s -> %s, hold %.2f -> %.2f ps at %s" [get_full_name $cell] $from $to $slack $trial $endpoint]
}
fix_report "after the hold swaps"

# 3. Clock slew at register clock pins. Where a buffer that drives such a leaf is the
#    only load of its input net, it moves to the centroid of its sinks, so that the
#    register pins sit on a short wire and the long wire carries one pin. In run 17 the
#    middle of the wire lay over a memory, and the legalizer put the buffer back
#    beside its old place.
set leaves [dict create]
foreach pin [all_registers -clock_pins] {
  if {[pin_slew $pin] > $clock_slew_limit} {
    dict lappend leaves [get_full_name [get_nets -of_objects $pin]] [get_full_name $pin]
  }
}
puts "eco_fix: [dict size $leaves] clock nets with a register pin over $clock_slew_limit ps of slew"
dict for {net_name pins} $leaves {
  set net [$block findNet $net_name]
  set driver NULL
  set sx 0
  set sy 0
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lassign [$iterm getAvgXY] ok x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      incr sinks
    }
  }
  if {$driver eq "NULL" || $sinks == 0} {
    puts "eco_fix: clock net $net_name has no cell driver, left"
    continue
  }
  set buffer [$driver getInst]
  set input [$buffer findITerm A]
  if {![string match BUF* [[$buffer getMaster] getName]] || $input eq "NULL"} {
    puts "eco_fix: clock net $net_name is driven by [[$buffer getMaster] getName] [$buffer getName], left"
    continue
  }
  set upstream [$input getNet]
  set source NULL
  set loads 0
  foreach iterm [$upstream getITerms] {
    if {[$iterm isOutputSignal]} {
      set source $iterm
    } else {
      incr loads
    }
  }
  if {$source eq "NULL" || $loads != 1 || [llength [$upstream getBTerms]]} {
    puts "eco_fix: [$buffer getName] shares its input net [$upstream getName], left"
    continue
  }
  set cx [expr {$sx / $sinks}]
  set cy [expr {$sy / $sinks}]
  set box [$buffer getBBox]
  set x [expr {round($cx - ([$box xMax] - [$box xMin]) / 2.0)}]
  set y [expr {round($cy - ([$box yMax] - [$box yMin]) / 2.0)}]
  if {![info exists ::env(ECO_FIX_MOVES)] || !$::env(ECO_FIX_MOVES)} {
    puts [format "eco_fix: %s would move beside the %d sinks of %s; moves are off (ECO_FIX_MOVES=0)" \
      [$buffer getName] $sinks $net_name]
    continue
  }
  lappend plan [list move [$buffer getName] $x $y [format "clock slew %.1f ps at %d pins of %s" \
    [tcl::mathfunc::max {*}[lmap pin $pins {pin_slew [get_pins $pin]}]] [llength $pins] $net_name]]
  puts [format "eco_fix: move %s from (%.2f, %.2f) to (%.2f, %.2f) um, fed by %s, beside the %d sinks of %s" \
    [$buffer getName] [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] [expr {$x / 1000.0}] \
    [expr {$y / 1000.0}] [[$source getInst] getName] $sinks $net_name]
}

# 4. Clock slew at every pin of the tree, buffer inputs too, as the own clock report
#    reads it. The buffer or inverter driving each clock net with an input pin over the
#    limit is tried at its SLVT twin, which keeps its wires; the swap stays if it lowers
#    the net's worst pin by more than 0.5 ps with setup kept, and hold no worse than
#    before or the margin. On run 19's routed database two wire
#    buffer inputs at 61.3 and 61.2 ps at SS hung on BUFx24 tree buffers in LVT; the
#    twin of the first read 57.7 ps on sign-off's SS extraction, and 60.2 ps on this
#    stage's extraction, which reads these pins higher.
set tree_over [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      error "eco_fix: no timing pin $name"
    }
    set slew [pin_slew $pin]
    if {$slew > $clock_slew_limit && (![dict exists $tree_over [$net getName]]
        || $slew > [lindex [dict get $tree_over [$net getName]] 1])} {
      dict set tree_over [$net getName] [list $name $slew]
    }
  }
}
puts "eco_fix: [dict size $tree_over] clock nets with a pin over $clock_slew_limit ps of slew"
dict for {net_name worst_pin} $tree_over {
  lassign $worst_pin pin_name slew
  set driver [::eco_net_driver [$block findNet $net_name]]
  if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
    puts "eco_fix: clock net $net_name is not driven by a buffer or inverter, left"
    continue
  }
  set cell [get_cells -quiet [[$driver getInst] getName]]
  set from [get_property $cell ref_name]
  set to [vt_twin $from SL]
  if {$to eq ""} {
    puts [format "eco_fix: %s (%s) drives %.1f ps at %s and has no faster twin, left" \
      [get_full_name $cell] $from $slew $pin_name]
    continue
  }
  set failures [::eco_setup_failures]
  set hold [worst min]
  replace_cell $cell $to
  set trial [pin_slew [get_pins $pin_name]]
  foreach iterm [[$block findNet $net_name] getITerms] {
    if {![$iterm isOutputSignal]} {
      set trial [expr {max($trial, [pin_slew [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]])}]
    }
  }
  if {$trial < $slew - 0.5 && [::eco_setup_kept $failures]
      && [worst min] >= min($hold, $hold_margin)} {
    lappend plan [list swap [get_full_name $cell] $from $to \
      [format "clock slew %.1f to %.1f ps on %s" $slew $trial $net_name]]
    puts [format "eco_fix: %s %s -> %s, clock slew %.1f -> %.1f ps on %s" [get_full_name $cell] $from $to \
      $slew $trial $net_name]
  } else {
    replace_cell $cell $from
    puts [format "eco_fix: %s -> %s leaves %.1f ps on %s or costs setup or hold, taken back" \
      [get_full_name $cell] $to $trial $net_name]
  }
}
fix_report "after the clock swaps"

# 5. Setup by the clock paths. The routed clock can come out earlier at a capture
#    register than the tree's timing repair planned: in run 21 the LLR first stage's
#    registers were clocked 33 ps earlier than in run 19 against the same memory
#    launch, and setup at SS missed by 23.8 ps with the data path already in SLVT. For
#    each endpoint under 0 ps of setup (the worst 20), the buffers of its capture
#    clock path are tried at their LVT twin (later capture) and those of its launch
#    clock path at their SLVT twin (earlier launch), nearest the registers first,
#    buffers on both paths left out. A swap stays where the endpoint gains more than
#    0.2 ps, setup is kept at every other endpoint, the total negative setup slack
#    shrinks, and the worst hold slack stays at least the lower of its value before
#    and the margin. Without the total, run 21's plan took a register tree buffer that
#    brought the LLR endpoint from -10.0 to -4.9 ps and BMU endpoints to -9.2 ps.
proc clock_path_buffers {pin_name} {
  global block
  # sta's names may carry the bracket escapes of the database's names or not
  set iterm [$block findITerm $pin_name]
  if {$iterm eq "NULL"} {
    set iterm [$block findITerm [string map {[ \\[ ] \\]} $pin_name]]
  }
  if {$iterm eq "NULL"} {
    set iterm [$block findITerm [string map {\\ {}} $pin_name]]
  }
  if {$iterm eq "NULL"} {
    error "eco_fix: no pin $pin_name"
  }
  set clock_pin NULL
  foreach candidate [[$iterm getInst] getITerms] {
    set net [$candidate getNet]
    if {![$candidate isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set clock_pin $candidate
    }
  }
  set buffers {}
  while {$clock_pin ne "NULL"} {
    set driver [::eco_net_driver [$clock_pin getNet]]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      lappend buffers [$inst getName]
      set clock_pin [$inst findITerm A]
    } elseif {[string match ICG* $master]} {
      set clock_pin [$inst findITerm CLK]
    } else {
      break
    }
  }
  return $buffers
}
set skew_ends {}
foreach end [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -slack_max 0] {
  set start [get_property $end startpoint]
  set endpoint [get_property $end endpoint]
  if {[$start is_top_level_port] || [$endpoint is_top_level_port]} {
    continue
  }
  lappend skew_ends [list [get_full_name $endpoint] [get_full_name $start]]
}
puts "eco_fix: [llength $skew_ends] register endpoints under 0 ps of setup"
set tried [dict create]
foreach entry $skew_ends {
  lassign $entry endpoint start
  set capture [clock_path_buffers $endpoint]
  set launch [clock_path_buffers $start]
  set candidates {}
  foreach name $capture {
    if {[lsearch -exact $launch $name] < 0} {
      lappend candidates [list $name L]
    }
  }
  foreach name $launch {
    if {[lsearch -exact $capture $name] < 0} {
      lappend candidates [list $name SL]
    }
  }
  foreach candidate $candidates {
    lassign $candidate name vt
    if {[dict exists $tried $name]} {
      continue
    }
    dict set tried $name 1
    set cell [get_cells -quiet $name]
    if {[llength $cell] != 1} {
      error "eco_fix: no timing cell $name"
    }
    set from [get_property $cell ref_name]
    set to [vt_twin $from $vt]
    if {$to eq ""} {
      continue
    }
    set slack [get_property [get_pins $endpoint] slack_max]
    if {$slack >= 0} {
      break
    }
    set failures [::eco_setup_failures]
    dict unset failures $endpoint
    set hold [worst min]
    set tns [ps [sta::total_negative_slack_cmd max]]
    replace_cell $cell $to
    set trial [get_property [get_pins $endpoint] slack_max]
    dict set failures $endpoint [expr {min($trial, 0)}]
    if {$trial > $slack + 0.2 && [::eco_setup_kept $failures] && [ps [sta::total_negative_slack_cmd max]] > $tns
        && [worst min] >= min($hold, $hold_margin)} {
      lappend plan [list swap $name $from $to [format "setup %.2f to %.2f ps at %s by the %s clock" \
        $slack $trial $endpoint [expr {$vt eq "L" ? "capture" : "launch"}]]]
      puts [format "eco_fix: %s %s -> %s, setup %.2f -> %.2f ps at %s, worst setup %.2f, hold %.2f ps" \
        $name $from $to $slack $trial $endpoint [worst max] [worst min]]
    } else {
      replace_cell $cell $from
    }
  }
}
fix_report "after the clock path swaps"

set file [open $::env(RESULTS_DIR)/5_5_eco_fix.tsv w]
foreach item $plan {
  puts $file [join $item \t]
}
close $file
puts "eco_fix: [llength $plan] fixes planned"
