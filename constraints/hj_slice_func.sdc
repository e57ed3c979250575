# hj_slice, functional mode (ps, fF)

# Core clock
create_clock -name clk -period 937.5 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation, with 10% on the SRAMs, which have only a typical view
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]

# Scan enable is low in functional operation. The shift mode times the scan
# paths and the enable's own fan-out.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads. Timing views are written without the driver, because
# write_timing_model would add its delay to every arc.
set data_inputs [all_inputs -no_clocks]
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Port budgets, against the mean clock arrival at the slice registers. A
# spine register reaches a slice pin over up to about 330 um of wire in one
# cycle, and 500 ps is left for it in each direction. The minimum delays
# count no wire. The top's tree splits near its root, so its derates on the
# uncommon branches (about 30 ps) and the tap spread (20 ps) can move the
# spine's clock up to 50 ps either way against ours. An input can then
# arrive 40 ps (the spine's fastest clock-to-output) less 50 ps after our
# edge, and an output must hold for 50 ps plus the spine register's 10 ps.
# Delay cells between port and flop meet both after the clock tree.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 500 $data_inputs
set_input_delay {*}$outside -min -10 $data_inputs
set_output_delay {*}$outside -max 500 [all_outputs]
set_output_delay {*}$outside -min -60 [all_outputs]
