set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# The reset synchronizers stay plain. Their instance names are read from the RTL,
# since flat synthesis keeps only the instance path in each register's name.
set plain_paths {}
foreach file $::env(SCAN_RTL_FILES) {
  set stream [open $file]
  set text [read $stream]
  close $stream
  foreach {match name} [regexp -all -inline "$::env(SCAN_PLAIN_MODULE)\\s+(?:#\\s*\\(\[^;\]*?\\)\\s*)?(\\w+)\\s*\\(" $text] {
    lappend plain_paths $name
  }
}
if {![llength $plain_paths]} {
  error "no instance of $::env(SCAN_PLAIN_MODULE) in the RTL"
}
set plain_pattern "(^|\\.)([join $plain_paths |])\\."

# Every other flop is replaced by its scan twin under the same name, SDFH for DFFHQN and SDFL for DFFLQN, with the
# same function while scan_en is low. Flops with an asynchronous clear have no twin and
# stay plain too. SI is left open until the chains are stitched after global placement.
set swapped 0
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp $plain_pattern [$inst getName]]
      || ![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} $master -> edge size vt]} {
    if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match ICG* $master]} {
      lappend plain "[$inst getName] $master"
    }
    continue
  }
  set twin [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    error "no scan twin for $master"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set twin_inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$twin_inst findITerm $pin] connect $net
    }
  }
  [$twin_inst findITerm SE] connect $scan_enable
  incr swapped
}

puts "scan: $swapped flops swapped to scan flops, [llength $plain] sequential cells kept"
foreach line $plain {
  puts "scan: kept $line"
}
