# hj_gather repair after the clock tree: slew, setup, then hold at both corners
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/column.tcl
read_top_corners
read_db $::env(IN_ODB)

# Port budgets now follow the tree
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $setrc_file
set_dont_use $dont_use_cells

# From here the signal wires take the platform's average resistance and not
# M6's. Placement on M6 left the global route to find 2,277 buffers' worth
# of slew and capacitance misses on the spine's M2 to M4 wires, and routing
# each of those again took over three hours (run top_route_spread).
set_wire_rc -clock -resistance $clock_wire_resistance -capacitance $clock_wire_capacitance
set_routing_layers -signal M2-M7 -clock M2-M7
estimate_parasitics -placement

set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir
report_corners "clock tree, before repair"

# Slew and capacitance, then setup
# The functional constraints hold scan_en constant, which keeps
# repair_design off its net of some 9,000 scan flops, slice pins and clock
# gates, so the constant is lifted for the repair.
#
# Routed, 214 pins broke the 320 ps slew limit at SS, on nets of 145 to
# 290 um from small drivers (the release bus's OR gates, port registers,
# tie cells), where 5 had at global route. The worst, 288 um of M5 into
# the port registers of pairs 2 and 3, read 359.5 ps at global route and
# 589.3 ps routed (run top_rebuild_2). Wires are bounded at 120 um here,
# on the placement estimate. Bounded at global route, the repair took over
# 30 minutes, because it routes each of its changes again.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10 -max_wire_length 120
set_case_analysis 0 [get_ports scan_en]
pull_into_column
adopt_new_cells
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -setup_margin 0

# Hold
# Hold is repaired with scan_en free, so that the shift paths along the
# chains get their delay too. The slice's fast view sets the hold of the
# paths from the slices into the spine.
set before_hold {}
foreach inst [$block getInsts] {
  dict set before_hold [$inst getName] 1
}
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 20
set_case_analysis 0 [get_ports scan_en]
pull_into_column
adopt_new_cells
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
estimate_parasitics -placement
report_corners "clock tree"

# Hold buffer area against all cell area, taps and macros left out
set hold_area 0.0
set cell_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} continue
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  set cell_area [expr {$cell_area + $area}]
  if {![dict exists $before_hold [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
puts [format "hold buffers: %d, %.1f of %.1f um2 (%.2f%%)" $hold_count $hold_area $cell_area \
  [expr {100 * $hold_area / $cell_area}]]

# Insertion delay from the clk pin to the spine flops at each corner,
# midway between early and late, and the H-tree's spine tap
set arrivals [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
set tap_arrivals [::clock_arrival::at_vertex [lindex [[get_pins htree_spine_tap/A] vertices] 0] rise]
foreach corner {slow fast} {
  set times [lmap {pin corners} $arrivals {expr {1e12 * [dict get $corners $corner]}}]
  puts [format "insertion %s: %d spine flops, %.1f to %.1f ps from the clk pin, mean %.1f ps, tap %.1f ps" \
    $corner [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [expr {1e12 * [dict get $tap_arrivals clk $corner]}]]
}

# Reports
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 1 > $report_dir/cts_setup.txt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 1 > $report_dir/cts_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/cts_electrical.txt
report_design_area
report_vt_share

write_db $::env(OUT_ODB)
