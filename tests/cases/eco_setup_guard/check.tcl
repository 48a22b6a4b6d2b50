# The ECO fix plan's setup guard on a register path and a port path, with slacks set
# from the delay of one swap; run by tests/test_eco_setup_guard.py with flow_home,
# project_root and case set ahead of this file.
set platform $flow_home/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach library [concat [glob $platform/lib/NLDM/asap7sc7p5t_*_LVT_SS_*.lib*] \
    [glob $platform/lib/NLDM/asap7sc7p5t_*_SLVT_SS_*.lib*]] {
  read_liberty $library
}
read_verilog $case/design.v
link_design guard
source $project_root/flow/eco_common.tcl

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

proc slack_at {pin} {
  return [get_property [get_pins $pin] slack_max]
}

# delay that the swap adds to the register path
create_clock -name clk -period 1000 [get_ports clk]
set_input_delay -clock clk 0 [get_ports {data_in scan_in}]
set_output_delay -clock clk 0 [get_ports scan_out]
set slack [slack_at sink/D]
replace_cell [get_cells data_2] BUFx2_ASAP7_75t_L
set step [expr {$slack - [slack_at sink/D]}]
replace_cell [get_cells data_2] BUFx2_ASAP7_75t_SL
puts [format "step %.2f" $step]

# the register path at +step/2, and the port path alone under 0 ps at -2 step
set period [expr {1000 - $slack + $step / 2}]
create_clock -name clk -period $period [get_ports clk]
set port_slack [get_property [get_ports scan_out] slack_max]
set_output_delay -clock clk [expr {$port_slack + 2 * $step}] [get_ports scan_out]
puts [format "before register %.2f port %.2f worst %.2f" [slack_at sink/D] \
  [get_property [get_ports scan_out] slack_max] [ps [sta::worst_slack_cmd max]]]
puts "failures [::eco_setup_failures]"

proc trial {label cell to} {
  set failures [::eco_setup_failures]
  set setup [ps [sta::worst_slack_cmd max]]
  set from [get_property [get_cells $cell] ref_name]
  replace_cell [get_cells $cell] $to
  set worst_kept [expr {[ps [sta::worst_slack_cmd max]] >= min($setup, 0)}]
  set kept [::eco_setup_kept $failures]
  puts [format "result %s worst %s guard %s register %.2f port %.2f" $label \
    [expr {$worst_kept ? "kept" : "refused"}] [expr {$kept ? "kept" : "refused"}] [slack_at sink/D] \
    [get_property [get_ports scan_out] slack_max]]
  replace_cell [get_cells $cell] $from
}

# register path from +step/2 to -step/2, behind the port's -2 step
trial register_under data_2 BUFx2_ASAP7_75t_L
# port path worse still
trial port_worse port_buffer_3 BUFx2_ASAP7_75t_L
# port path better, register path untouched
create_clock -name clk -period [expr {$period + $step}] [get_ports clk]
set_output_delay -clock clk [expr {$port_slack + 3 * $step}] [get_ports scan_out]
replace_cell [get_cells port_buffer_3] BUFx2_ASAP7_75t_L
trial port_better port_buffer_3 BUFx2_ASAP7_75t_SL
# register path from +1.5 step to +0.5 step
trial register_over data_2 BUFx2_ASAP7_75t_L
