source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 941 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 28.23 [get_clocks clk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are typical only, so their own arcs carry 10% in place of the 5% above.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeram7_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeram7_128x64}]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# mode pins
if {[info exists ::env(SCAN_FREE)] && $::env(SCAN_FREE)} {
  # The flow leaves test_mode free as well. Held at 0, it makes the scan-mode reset
  # term a constant that the resizer never repairs, and a NAND2 of test_mode and rst_n
  # drove 58.9 fF over 284 um at 792 ps of slew (run 12).
  #
  # The flow leaves scan_en free, because a held scan_en switches off the scan-input
  # hold checks that the flow must repair. It settles between test patterns and is
  # timed from hclk alone, counted from the mean clock arrival as for every other
  # port, so that the compute domain's enable pins take the 941 ps bound of a
  # crossing. Timed from clk as well, the path through the scan output gating to
  # scan_out[15] became a crossing into hclk under that bound, the flow's worst
  # endpoint in every run, though sign-off holds scan_en in both modes.
  set_input_delay {*}[at_mean_arrival hclk] 0 [get_ports scan_en]
} else {
  # held low in functional operation
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# scan ports
# The functional mode has no budget for the scan ports, and the flow needs one while
# scan_en is free. Each takes 40% of the compute period, the share of the shift period
# that the shift budget takes (2.0 of 5.0 ns).
set compute_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set compute_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}[at_mean_arrival clk] -max [expr {0.4 * 941}] $compute_scan_inputs
set_input_delay {*}[at_mean_arrival clk] -min 0 $compute_scan_inputs
set_output_delay {*}[at_mean_arrival clk] -max [expr {0.4 * 941}] $compute_scan_outputs
set_output_delay {*}[at_mean_arrival clk] -min 0 $compute_scan_outputs
set_input_delay {*}[at_mean_arrival hclk] -max [expr {0.4 * 941}] [get_ports {scan_in[15]}]
set_input_delay {*}[at_mean_arrival hclk] -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}[at_mean_arrival hclk] -max [expr {0.4 * 941}] [get_ports {scan_out[15]}]
set_output_delay {*}[at_mean_arrival hclk] -min 0 [get_ports {scan_out[15]}]

# sample stream
set sample_inputs [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tvalid s_axis_tlast}]
set_input_delay {*}[at_mean_arrival clk] -max 375 $sample_inputs
set_input_delay {*}[at_mean_arrival clk] -min 0 $sample_inputs
set_output_delay {*}[at_mean_arrival clk] -max 375 [get_ports s_axis_tready]
set_output_delay {*}[at_mean_arrival clk] -min 0 [get_ports s_axis_tready]

# llr stream
set llr_outputs [get_ports {m_axis_tdata[*] m_axis_tuser[*] m_axis_tvalid m_axis_tlast}]
set_input_delay {*}[at_mean_arrival clk] -max 425 [get_ports m_axis_tready]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports m_axis_tready]
set_output_delay {*}[at_mean_arrival clk] -max 425 $llr_outputs
set_output_delay {*}[at_mean_arrival clk] -min 0 $llr_outputs

# ahb-lite
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hreadyout hresp hrdata[*]}]
set_input_delay {*}[at_mean_arrival hclk] -max 1250 $ahb_inputs
set_input_delay {*}[at_mean_arrival hclk] -min 0 $ahb_inputs
set_output_delay {*}[at_mean_arrival hclk] -max 1250 $ahb_outputs
set_output_delay {*}[at_mean_arrival hclk] -min 0 $ahb_outputs

# resets
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock hclk 0 [get_ports hresetn]
# rst_n and hresetn are asserted asynchronously and released through a synchronizer of
# their own domain. The input delays above only give the paths a start, and the bound of
# one compute period keeps the raw reset, and its asynchronous gating of s_axis_tready
# and m_axis_tvalid, within a cycle of either clock.
set_max_delay 941 -ignore_clock_latency -from [get_ports {rst_n hresetn}]
# The asynchronous resets have no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n hresetn}]

# clock domain crossings
# clk and hclk are asynchronous. Every crossing is a two-flop synchronizer or data held
# stable under a synchronized request, so its delay is bounded by the shorter period
# rather than timed against either clock.
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# same bound, fabric to compute
set_max_delay 941 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# Asynchronous clocks have no hold relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# same, fabric to compute
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
