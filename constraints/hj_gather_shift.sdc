# hj_gather, scan shift (ps, fF)

# Clocks. The tester shifts both domains at 100 MHz.
create_clock -name clk -period 10000.0 [get_ports clk]
create_clock -name hclk -period 10000.0 [get_ports hclk]
set_clock_uncertainty -setup 30.0 [all_clocks]
set_clock_uncertainty -hold 10.0 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan enable held high while shifting
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# Slew limit
# The slice views carry no slew limit on their pins, so the library's 320 ps
# is set on the whole design. Without it a long wire into a slice pin went
# unrepaired with 1.5 ns of slew at its far end.
set_max_transition 320.0 [current_design]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set fabric_edge [at_mean_arrival hclk]

# Tester budgets on the core clock: chains 0 to 6 and every core port
set core_inputs [get_ports -filter "direction == input" \
  {m0_axi_* m1_axi_* s_axis_probe_* m_axis_join_* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports -filter "direction == output" \
  {m0_axi_* m1_axi_* s_axis_probe_* m_axis_join_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_edge -max 2500.0 $core_inputs
set_input_delay {*}$core_edge -min 0.0 $core_inputs
set_output_delay {*}$core_edge -max 2500.0 $core_outputs
set_output_delay {*}$core_edge -min 0.0 $core_outputs

# Tester budgets on the fabric clock: chain 7 and the AHB-Lite ports
set fabric_inputs [get_ports -filter "direction == input" {ahb_* scan_in[7]}]
set fabric_outputs [get_ports -filter "direction == output" {ahb_* scan_out[7]}]
set_input_delay {*}$fabric_edge -max 2500.0 $fabric_inputs
set_input_delay {*}$fabric_edge -min 0.0 $fabric_inputs
set_output_delay {*}$fabric_edge -max 2500.0 $fabric_outputs
set_output_delay {*}$fabric_edge -min 0.0 $fabric_outputs

# Resets
#
# The resets stay asynchronous in shift as well, so their wire to the
# synchronizers keeps the bound of the functional mode and no hold check.
set_max_delay -ignore_clock_latency 900.0 -from [get_ports {rst_n hresetn}]
set_false_path -hold -from [get_ports {rst_n hresetn}]

# Clock crossing
#
# Chains do not mix clocks, so no shift path crosses. The functional
# crossings keep the same bound as in the functional mode, without hold.
set_max_delay -ignore_clock_latency 900.0 -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 900.0 -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
