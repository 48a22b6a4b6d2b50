# Scan chains in clock-leaf order, sourced by the hook after the tree when
# SCAN_REORDER is 1.
#
# The chains are stitched after global placement, before the tree exists. In run 9,
# 6,858 of the 9,925 links joined flops on different leaves, and 4,418 of the 4,433
# scan inputs that hold repair buffered sat on such links. Each chain keeps its
# registers and its last register, and takes its leaves in the order of their first
# register along the placed chain, with the registers of one leaf in a row.
#
# A chain's first register is timed from its scan input port, so the specification
# holds its clock arrival within 47.05 ps of the mean. The stitched head of one chain
# arrived 50 ps early at SS (run 15), so each chain starts on the leaf whose arrival
# lies nearest the mean arrival of the chain's registers.
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# The register that drives a scan input, through buffers; "port" for a chain head.
proc ::reorder_source {net} {
  if {[llength [$net getBTerms]]} {
    return port
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    if {[[$driver getMaster] isSequential]} {
      return $driver
    }
    if {[regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return [::reorder_source [[$driver findITerm A] getNet]]
    }
    error "scan_reorder: [$net getName] is driven by [$driver getName], neither a register nor a buffer"
  }
  error "scan_reorder: [$net getName] has no driver"
}

proc ::reorder_links_across {chain} {
  set count 0
  for {set index 1} {$index < [llength $chain]} {incr index} {
    set leaf [[[lindex $chain $index] findITerm CLK] getNet]
    set previous_leaf [[[lindex $chain [expr {$index - 1}]] findITerm CLK] getNet]
    if {$leaf ne $previous_leaf} {
      incr count
    }
  }
  return $count
}

# chains as stitched
set next [dict create]
set heads {}
foreach inst [$block getInsts] {
  set scan_in [$inst findITerm SI]
  if {$scan_in eq "NULL"} {
    continue
  }
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    error "scan_reorder: [$inst getName] has no scan input net"
  }
  set previous [::reorder_source $net]
  if {$previous eq "port"} {
    lappend heads $inst
  } else {
    if {[dict exists $next [$previous getName]]} {
      error "scan_reorder: [$previous getName] feeds two scan inputs"
    }
    dict set next [$previous getName] $inst
  }
}
if {[llength $heads] != 16} {
  error "scan_reorder: [llength $heads] chain heads, expected 16"
}

set links_across_before 0
set links_across_after 0
set reordered 0
foreach head $heads {
  set port_net [[$head findITerm SI] getNet]
  set chain [list $head]
  while {[dict exists $next [[lindex $chain end] getName]]} {
    lappend chain [dict get $next [[lindex $chain end] getName]]
  }
  set last [lindex $chain end]

  # leaves in order of first appearance, the last register's leaf at the end
  set order {}
  set members [dict create]
  foreach inst $chain {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {![dict exists $members $leaf]} {
      lappend order $leaf
      dict set members $leaf {}
    }
    if {$inst ne $last} {
      dict lappend members $leaf $inst
    }
  }
  set last_leaf [[[$last findITerm CLK] getNet] getName]
  set order [concat [lsearch -all -inline -exact -not $order $last_leaf] [list $last_leaf]]

  # head leaf nearest the chain's mean arrival
  set leaf_arrivals [dict create]
  set total 0.0
  foreach inst $chain {
    set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    dict lappend leaf_arrivals [[[$inst findITerm CLK] getNet] getName] $arrival
    set total [expr {$total + $arrival}]
  }
  set mean [expr {$total / [llength $chain]}]
  set candidates [lrange $order 0 end-1]
  if {![llength $candidates]} {
    set candidates $order
  }
  set head_distance ""
  foreach leaf $candidates {
    set arrivals [dict get $leaf_arrivals $leaf]
    set distance [expr {abs([tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $mean)}]
    if {$head_distance eq "" || $distance < $head_distance} {
      set head_leaf $leaf
      set head_distance $distance
    }
  }
  set order [concat [list $head_leaf] [lsearch -all -inline -exact -not $order $head_leaf]]
  dict lappend members $last_leaf $last
  set ordered {}
  foreach leaf $order {
    lappend ordered {*}[dict get $members $leaf]
  }
  if {[llength $ordered] != [llength $chain]} {
    error "scan_reorder: chain of [$head getName] changed length"
  }

  incr links_across_before [::reorder_links_across $chain]
  incr links_across_after [::reorder_links_across $ordered]

  # stitching
  set previous $port_net
  foreach inst $ordered {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  incr reordered
  set tail_arrival [get_property [get_pins [$last getName]/CLK] arrival_max_rise]
  puts [format "scan_reorder: chain of %d, mean arrival %.1f ps, head leaf %s at %.1f ps from it, last register at %.1f ps from it" \
    [llength $ordered] $mean $head_leaf $head_distance [expr {$tail_arrival - $mean}]]
}
puts "scan_reorder: $reordered chains, links across clock leaves $links_across_before before, $links_across_after after"
