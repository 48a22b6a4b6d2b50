# Checks each named instance of cells.def for a swap to a new master with the routed
# ECO stages' pin check; run by tests/test_eco_pin_access.py with flow_home,
# project_root, case and swaps set ahead of this file.
set lef $flow_home/platforms/asap7/lef
read_lef $lef/asap7_tech_1x_201209.lef
read_lef $lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_def $case/cells.def
source $project_root/flow/eco_common.tcl
set block [ord::get_db_block]
foreach {name to} $swaps {
  set inst [$block findInst $name]
  if {[catch {::eco_check_pin_access $inst [$inst getMaster] [[ord::get_db] findMaster $to] M1} result]} {
    puts "result $name FAIL $result"
  } else {
    puts "result $name PASS $result"
  }
}
