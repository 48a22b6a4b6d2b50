# run through the flow: make timing_report STAGE=3_5_place_dp
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE).odb 2_floorplan.sdc

# The flow's SDC leaves scan_en free. The report holds both mode pins low, as
# sign-off does in func.
unset -nocomplain ::env(SCAN_FREE)
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
estimate_parasitics -placement

puts "== setup, func, SS, placement parasitics"
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 1

# worst slack of each pipeline stage, by register name
set stages {
  bmu_stage1 {u_bmu.*_stage1*}
  bmu_stage2 {u_bmu.*_stage2*}
  bmu_stage3 {u_bmu.*_stage3*}
  bmu_stage4 {u_bmu.u_metric.metric_branch*}
  bmu_builder {u_bmu.u_builder.*}
  acs {u_acs.*}
  llr_stage1 {u_llr.*_stage1*}
  llr_stage2 {u_llr.*_stage2*}
  llr_output {u_llr.u_queue.*}
}
puts "== worst setup slack by stage"
set worst [dict create]
set count [dict create]
foreach pin [all_registers -data_pins] {
  set name [get_full_name $pin]
  foreach {stage pattern} $stages {
    if {[string match $pattern $name]} {
      set slack [get_property $pin slack_max]
      dict incr count $stage
      if {![dict exists $worst $stage] || $slack < [dict get $worst $stage]} {
        dict set worst $stage $slack
      }
      break
    }
  }
}
foreach {stage pattern} $stages {
  if {[dict exists $worst $stage]} {
    puts [format "%-12s %5d pins  %8.1f ps" $stage [dict get $count $stage] [dict get $worst $stage]]
  } else {
    puts [format "%-12s no registers" $stage]
  }
}

# vt share
set slvt 0
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr total
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
puts [format "== cells %d, SLVT %d (%.1f%%)" $total $slvt [expr {100.0 * $slvt / $total}]]
report_design_area

# congestion, when asked for
if {[info exists ::env(CONGESTION)] && $::env(CONGESTION)} {
  set_routing_layers -signal M2-M7 -clock M4-M7
  global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_$::env(STAGE).rpt -verbose
}
