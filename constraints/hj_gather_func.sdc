# hj_gather, functional mode (ps, fF)

# Clocks
create_clock -name clk -period 937.5 [get_ports clk]
create_clock -name hclk -period 1875.0 [get_ports hclk]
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

# Scan is off in this mode
set_case_analysis 0 [get_ports scan_en]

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

# Read ports
set read_inputs [get_ports -filter "direction == input" {m0_axi_* m1_axi_*}]
set read_outputs [get_ports -filter "direction == output" {m0_axi_* m1_axi_*}]
set_input_delay {*}$core_edge -max 375.0 $read_inputs
set_input_delay {*}$core_edge -min 0.0 $read_inputs
set_output_delay {*}$core_edge -max 375.0 $read_outputs
set_output_delay {*}$core_edge -min 0.0 $read_outputs

# Probe and joined-row streams
set stream_inputs [get_ports -filter "direction == input" {s_axis_probe_* m_axis_join_*}]
set stream_outputs [get_ports -filter "direction == output" {s_axis_probe_* m_axis_join_*}]
set_input_delay {*}$core_edge -max 420.0 $stream_inputs
set_input_delay {*}$core_edge -min 0.0 $stream_inputs
set_output_delay {*}$core_edge -max 420.0 $stream_outputs
set_output_delay {*}$core_edge -min 0.0 $stream_outputs

# AHB-Lite
set ahb_inputs [get_ports -filter "direction == input" ahb_*]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$fabric_edge -max 940.0 $ahb_inputs
set_input_delay {*}$fabric_edge -min 0.0 $ahb_inputs
set_output_delay {*}$fabric_edge -max 940.0 $ahb_outputs
set_output_delay {*}$fabric_edge -min 0.0 $ahb_outputs

# Resets
#
# Both resets are asserted asynchronously and released through synchronizers,
# so only their wire to the first stages is bounded, to one core period. The
# hold check is dropped because the synchronizer absorbs a release at any time.
set_max_delay -ignore_clock_latency 900.0 -from [get_ports {rst_n hresetn}]
set_false_path -hold -from [get_ports {rst_n hresetn}]

# AHB crossing
#
# The address, write data and write flag stay still while the request is up,
# and the read data while the acknowledge is up, so each crossing only needs to
# arrive within one core period, ahead of the two synchronizer stages. Hold is
# meaningless between asynchronous clocks.
set_max_delay -ignore_clock_latency 900.0 -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 900.0 -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# Scan ports
#
# They carry the tester's budgets here too, on the clock of their own chain.
# With scan_en held low the scan inputs only reach multiplexer inputs that
# are not selected, and the scan outputs only show a register that is timed
# at its own endpoints, so their setup is judged in shift mode alone.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_edge -max 2500.0 $core_scan_in
set_input_delay {*}$core_edge -min 0.0 $core_scan_in
set_output_delay {*}$core_edge -max 2500.0 $core_scan_out
set_output_delay {*}$core_edge -min 0.0 $core_scan_out
set_input_delay {*}$fabric_edge -max 2500.0 [get_ports {scan_in[7]}]
set_input_delay {*}$fabric_edge -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric_edge -max 2500.0 [get_ports {scan_out[7]}]
set_output_delay {*}$fabric_edge -min 0.0 [get_ports {scan_out[7]}]
# Setup of the scan ports belongs to shift mode
set_false_path -setup -from [get_ports scan_in*]
# Setup of the scan ports belongs to shift mode
set_false_path -setup -to [get_ports scan_out*]
