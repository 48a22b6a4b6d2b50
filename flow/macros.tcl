source $::env(FLOORPLAN_TCL)
set block [ord::get_db_block]

# Each group names a macro master and the hierarchy that holds its instances. The
# instances are taken in name order, so that bank and buffer numbers follow the slots.
foreach group $::floorplan_macros {
  lassign $group name master hierarchy slots
  set instances {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match "$hierarchy.*" [$inst getName]]} {
      lappend instances [$inst getName]
    }
  }
  set instances [lsort -dictionary $instances]
  if {[llength $instances] != [llength $slots]} {
    error "$name: [llength $instances] instances of $master under $hierarchy, [llength $slots] slots"
  }

  foreach inst_name $instances slot $slots {
    lassign $slot x y orientation
    place_macro -macro_name $inst_name -location [list $x $y] -orientation $orientation -exact
    set inst [$block findInst $inst_name]
    $inst setPlacementStatus LOCKED
    set box [$inst getBBox]
    puts [format "%-8s %-60s %-3s %9.3f %9.3f %9.3f %9.3f" $name $inst_name $orientation \
      [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
      [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
  }
}

# every macro placed, inside the core and clear of the others
set core [$block getCoreArea]
set placed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    error "macro [$inst getName] is not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro [$inst getName] lies outside the core"
  }
  foreach {name other} $placed {
    if {[$box xMin] < [lindex $other 2] && [$box xMax] > [lindex $other 0] && [$box yMin] < [lindex $other 3] && [$box yMax] > [lindex $other 1]} {
      error "macro [$inst getName] overlaps $name"
    }
  }
  lappend placed [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
