# Routed hj_gather timing at one corner, with the extracted parasitics

# One corner a session, as sign-off times it. With both loaded, a view or a
# SPEF read once can mix the corners.
source [file dirname [info script]]/setup.tcl
set corner $::env(CORNER)
read_views $corner
read_lef $::env(SLICE_LEF)
read_liberty $::env(SLICE_LIB)
read_db $::env(IN_ODB)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
read_spef $build_dir/${design}_$corner.spef
set report_dir $build_dir/reports
file mkdir $report_dir

set setup_wns [expr {1e12 * [sta::worst_slack_cmd max]}]
set setup_tns [expr {1e12 * [sta::total_negative_slack_cmd max]}]
set hold_wns [expr {1e12 * [sta::worst_slack_cmd min]}]
set hold_tns [expr {1e12 * [sta::total_negative_slack_cmd min]}]
puts [format "routed %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" \
  $corner $setup_wns $setup_tns $hold_wns $hold_tns]

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 1 > $report_dir/route_setup_$corner.txt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 1 > $report_dir/route_hold_$corner.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/route_electrical_$corner.txt

# Clock arrivals, midway between early and late, from the clk pin: the spine
# flops, the nine H-tree taps and the slice pins. With one corner loaded,
# each arrival holds a single corner, whatever its name.
set arrivals [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
set times [lmap {pin corners} $arrivals {expr {1e12 * [lindex [dict values $corners] 0]}}]
puts [format "routed %s: %d spine flops, clock %.1f to %.1f ps from the pin, mean %.1f ps" $corner \
  [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
  [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
set taps {}
foreach pin [concat [lmap index {0 1 2 3 4 5 6 7} {string cat u_slice$index/clk}] htree_spine_tap/A] {
  set tap [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
  lappend taps [expr {1e12 * [lindex [dict values [dict get $tap clk]] 0]}]
  puts [format "routed %s: tap %-20s %.1f ps" $corner $pin [lindex $taps end]]
}
puts [format "routed %s: tap spread %.1f ps" $corner \
  [expr {[tcl::mathfunc::max {*}$taps] - [tcl::mathfunc::min {*}$taps]}]]
