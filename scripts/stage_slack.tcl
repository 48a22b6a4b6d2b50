# run by scripts/stage_slack.py, which sets design, lefs, spef, sdc, prefixes, work,
# flow_home and project_root ahead of this file

# slow corner
# The FAKE views hold flops that have no LEF, and the design uses none of them.
set nldm $flow_home/platforms/asap7/lib/NLDM
define_corners ss
foreach vt {LVT SLVT} {
  foreach lib [lsort [glob $nldm/asap7sc7p5t_*_${vt}_SS_*]] {
    if {![string match *_FAKE.lib $lib]} {
      read_liberty -corner ss $lib
    }
  }
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_128x64} {
  read_liberty -corner ss $nldm/$macro.lib
}

# design
if {[file extension $design] eq ".def"} {
  foreach lef $lefs {
    read_lef $lef
  }
  read_def $design
} else {
  read_db $design
}

# parasitics
# The SDC measures the mean clock arrival as it is read, so the wires are known
# first. A load that the SDC sets after the SPEF is timed wrongly until the SPEF is
# read again.
set ::env(PLATFORM_DIR) $flow_home/platforms/asap7
source $project_root/flow/layer_rc.tcl
if {$spef eq ""} {
  estimate_parasitics -placement
} else {
  read_spef $spef
}

# functional constraints with the built tree
unset -nocomplain ::env(SCAN_FREE)
set ::clock_tree_built 1
read_sdc $sdc
if {$spef eq ""} {
  estimate_parasitics -placement
  puts "parasitics: estimated from placement, no SPEF"
} else {
  read_spef $spef
  puts "parasitics: $spef"
}

# worst setup slack over each register's data pins
set worst [dict create]
foreach pin [all_registers -data_pins] {
  set instance [get_full_name [$pin instance]]
  set selected 0
  foreach prefix $prefixes {
    if {[string match $prefix* $instance]} {
      set selected 1
    }
  }
  if {!$selected} {
    continue
  }
  set slack [get_property $pin slack_max]
  if {![dict exists $worst $instance] || ($slack ne "INF" && ([dict get $worst $instance] eq "INF" || $slack < [dict get $worst $instance]))} {
    dict set worst $instance $slack
  }
}

set listing [open $work/register_slack.tsv w]
dict for {instance slack} $worst {
  puts $listing "$instance\t$slack"
}
close $listing
puts "registers: [dict size $worst]"
