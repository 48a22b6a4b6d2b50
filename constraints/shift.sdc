source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 5000 [get_ports clk]
create_clock -name hclk -period 5000 [get_ports hclk]
set_clock_uncertainty -setup 150 [get_clocks {clk hclk}]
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
# held high during scan shift
set_case_analysis 1 [get_ports test_mode]
# held high during scan shift
set_case_analysis 1 [get_ports scan_en]

# compute domain ports and chains 0 to 14
set compute_inputs [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tvalid s_axis_tlast m_axis_tready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set compute_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tuser[*] m_axis_tvalid m_axis_tlast scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}[at_mean_arrival clk] -max 2000 $compute_inputs
set_input_delay {*}[at_mean_arrival clk] -min 0 $compute_inputs
set_output_delay {*}[at_mean_arrival clk] -max 2000 $compute_outputs
set_output_delay {*}[at_mean_arrival clk] -min 0 $compute_outputs

# fabric domain ports and chain 15
set fabric_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready scan_in[15]}]
set fabric_outputs [get_ports {hreadyout hresp hrdata[*] scan_out[15]}]
set_input_delay {*}[at_mean_arrival hclk] -max 2000 $fabric_inputs
set_input_delay {*}[at_mean_arrival hclk] -min 0 $fabric_inputs
set_output_delay {*}[at_mean_arrival hclk] -max 2000 $fabric_outputs
set_output_delay {*}[at_mean_arrival hclk] -min 0 $fabric_outputs

# resets
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock hclk 0 [get_ports hresetn]
# test_mode bypasses the reset synchronizers, so rst_n and hresetn reach the registers
# directly. They change only between patterns, and are bounded by the port budget.
set_max_delay 2000 -ignore_clock_latency -from [get_ports {rst_n hresetn}]
# The resets change only between patterns and have no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n hresetn}]

# clock domain crossings
# clk and hclk stay asynchronous in shift. No chain crosses, and the functional
# crossings keep the bound of the shorter functional period.
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# same bound, fabric to compute
set_max_delay 941 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# Asynchronous clocks have no hold relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# same, fabric to compute
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
