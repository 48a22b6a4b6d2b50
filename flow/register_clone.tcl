# Register cloning after global placement, ahead of the scan stitch (sourced by
# flow/post_global_place.tcl, inside the stage's session).
#
# A register of the BMU, ACS or LLR may drive at most 24 sinks, where a buffer or
# inverter on its net passes the value on and is not a sink. Synthesis leaves control
# registers such as the BMU's half and direction flags driving a few thousand gate
# inputs through buffer trees. Each register at the limit loses the buffers and
# inverters behind it, its sinks are split by location into groups, and each group
# but the first gets a copy of the register at its centre, with an inverter where the
# group needs the other polarity. A copy loads the net that feeds the register, so
# the passes repeat until no register is over, and upstream registers are copied in
# turn. The stitch then adds one scan input to every register, so a register is
# copied from 24 sinks. A group holds at most 20, which leaves room for the gate copies
# of the later timing repairs. The copies are named clone_N_<register> and listed with
# their sinks and placed slack in register_clones_placed.tsv. REGISTER_CLONE=0 turns
# it off.

namespace eval ::rcl {
  variable copy_from 24
  variable group_sinks 20
  variable units {^(u_bmu|u_acs|u_llr)\.}
  variable inverter INVx2_ASAP7_75t_L
}

# leaves of a net through buffers and inverters: {iterm parity x y}, with the passing
# cells in cells; a port among the leaves makes the net unclonable
proc ::rcl::walk {net parity} {
  upvar cells cells leaves leaves port port
  if {[llength [$net getBTerms]]} {
    set port 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV|CKINV)} $master] && [[$iterm getMTerm] getName] eq "A"} {
      lappend cells $inst
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        ::rcl::walk $output [expr {[string match *INV* $master] ? !$parity : $parity}]
      }
      continue
    }
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend leaves [list $iterm $parity $x $y]
  }
}

proc ::rcl::output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

# count groups of at most group_sinks, cut across the longer side in proportion
proc ::rcl::split {items count} {
  if {$count <= 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 2}]
  set ys [lmap item $items {lindex $item 3}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide >= $tall ? 2 : 3}] $items]
  set first [expr {$count / 2}]
  set cut [expr {round([llength $sorted] * double($first) / $count)}]
  return [concat [::rcl::split [lrange $sorted 0 [expr {$cut - 1}]] $first] \
    [::rcl::split [lrange $sorted $cut end] [expr {$count - $first}]]]
}

proc ::rcl::centre {items} {
  set sx 0
  set sy 0
  foreach item $items {
    set sx [expr {$sx + [lindex $item 2]}]
    set sy [expr {$sy + [lindex $item 3]}]
  }
  return [list [expr {$sx / [llength $items]}] [expr {$sy / [llength $items]}]]
}

proc ::rcl::place {inst centre} {
  set master [$inst getMaster]
  lassign $centre x y
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

proc ::rcl::unique_name {base} {
  set block [ord::get_db_block]
  set name $base
  for {set index 1} {[$block findNet $name] ne "NULL" || [$block findInst $name] ne "NULL"} {incr index} {
    set name ${base}_$index
  }
  return $name
}

proc ::rcl::slack {iterm} {
  set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  if {[llength $pin] != 1} {
    return INF
  }
  set value [get_property $pin slack_max]
  return [expr {[string is double -strict $value] && abs($value) < 1e6 ? [format %.1f $value] : "INF"}]
}

# registers of the units with copy_from sinks or more, with their leaves
proc ::rcl::over {} {
  variable units
  variable copy_from
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isSequential] || [string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set stem [regsub {^clone_\d+_} [string map {\\ {}} [$inst getName]] {}]
    if {![regexp $units $stem]} {
      continue
    }
    set output [::rcl::output_iterm $inst]
    if {$output eq "NULL"} {
      continue
    }
    set cells {}
    set leaves {}
    set port 0
    ::rcl::walk [$output getNet] 0
    if {[llength $leaves] >= $copy_from} {
      lappend found [list $inst $output $cells $leaves $port]
    }
  }
  return $found
}

proc ::rcl::clone {inst output cells leaves} {
  variable group_sinks
  variable inverter
  set block [ord::get_db_block]
  set net [$output getNet]
  set count [expr {([llength $leaves] + $group_sinks - 1) / $group_sinks}]
  set groups [::rcl::split $leaves $count]

  foreach leaf $leaves {
    [lindex $leaf 0] disconnect
  }
  set passed {}
  foreach cell $cells {
    lappend passed [[$cell findITerm Y] getNet]
    odb::dbInst_destroy $cell
  }
  foreach passed_net $passed {
    if {$passed_net ne "NULL" && ![llength [$passed_net getITerms]] && ![llength [$passed_net getBTerms]]} {
      odb::dbNet_destroy $passed_net
    }
  }

  set copies {}
  set index 0
  foreach group $groups {
    if {$index == 0} {
      set driver $inst
      set group_net $net
    } else {
      set driver [odb::dbInst_create $block [$inst getMaster] \
        [::rcl::unique_name clone_${index}_[$inst getName]]]
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          [$driver findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
      }
      set group_net [odb::dbNet_create $block [::rcl::unique_name [$driver getName]_q]]
      [$driver findITerm [[$output getMTerm] getName]] connect $group_net
      ::rcl::place $driver [::rcl::centre $group]
      lappend copies $driver
    }
    set inverted {}
    foreach leaf $group {
      if {[lindex $leaf 1]} {
        lappend inverted $leaf
      } else {
        [lindex $leaf 0] connect $group_net
      }
    }
    if {[llength $inverted]} {
      set gate [odb::dbInst_create $block [[ord::get_db] findMaster $inverter] \
        [::rcl::unique_name [$driver getName]_inv]]
      set gate_net [odb::dbNet_create $block [::rcl::unique_name [$gate getName]_y]]
      [$gate findITerm A] connect $group_net
      [$gate findITerm Y] connect $gate_net
      foreach leaf $inverted {
        [lindex $leaf 0] connect $gate_net
      }
      ::rcl::place $gate [::rcl::centre $inverted]
    }
    incr index
  }
  return $copies
}

if {![info exists ::env(REGISTER_CLONE)] || $::env(REGISTER_CLONE)} {
  estimate_parasitics -placement
  set rcl_record [dict create]
  for {set pass 1} {$pass <= 8} {incr pass} {
    set found [::rcl::over]
    if {![llength $found]} {
      break
    }
    set made 0
    foreach entry $found {
      lassign $entry inst output cells leaves port
      set name [$inst getName]
      if {$port} {
        puts "register_clone: $name reaches a port, left with [llength $leaves] sinks"
        continue
      }
      if {![dict exists $rcl_record $name]} {
        dict set rcl_record $name [list [llength $leaves] [::rcl::slack $output] {}]
      }
      set copies [::rcl::clone $inst $output $cells $leaves]
      incr made [llength $copies]
      dict set rcl_record $name [lreplace [dict get $rcl_record $name] 2 2 \
        [concat [lindex [dict get $rcl_record $name] 2] [lmap copy $copies {$copy getName}]]]
    }
    puts "register_clone: pass $pass, [llength $found] registers of $::rcl::copy_from sinks or more, $made copies"
    if {!$made} {
      break
    }
  }
  set left [::rcl::over]
  if {[llength $left]} {
    puts "register_clone: [llength $left] registers left with $::rcl::copy_from sinks or more"
  }

  estimate_parasitics -placement
  set block [ord::get_db_block]
  set file [open $::env(REPORTS_DIR)/register_clones_placed.tsv w]
  puts $file [join {register copies sinks_before slack_before_ps slack_after_ps worst_copy} \t]
  dict for {name entry} $rcl_record {
    lassign $entry sinks slack_before copies
    set worst INF
    set worst_copy $name
    foreach copy_name [concat [list $name] $copies] {
      set slack [::rcl::slack [::rcl::output_iterm [$block findInst $copy_name]]]
      if {$slack ne "INF" && ($worst eq "INF" || $slack < $worst)} {
        set worst $slack
        set worst_copy $copy_name
      }
    }
    puts $file [join [list $name [expr {[llength $copies] + 1}] $sinks $slack_before $worst $worst_copy] \t]
  }
  close $file
  puts "register_clone: [dict size $rcl_record] registers cloned"
}
