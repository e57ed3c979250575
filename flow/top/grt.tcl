# hj_gather global route on M2 to M7, around the H-tree's own wires
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/held_nets.tcl
source [file dirname [info script]]/column.tcl
read_top_corners
read_db $::env(IN_ODB)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $setrc_file
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

# M1 holds the cell pins and rails, M8 and M9 the mesh. The slices are
# blocked up to M5 by their own obstructions.
#
# The spine tree is built on an M4 and M5 estimate. Routed like any signal,
# the tap's net to the mains took 81 um of M3 and 107.3 ps against the
# estimate's 53.0 ps (run top_closure), so clock nets stay on M4 and up.
# The router applies the clock range to non-leaf clock nets only, and the
# leaf nets, which drive the registers, take the signal range.
set_routing_layers -signal M2-M7 -clock M4-M7

# M2 and M3 are derated as in the slice, to keep room for pin access in the
# spine column, where the first detailed route left most of its markers.
# The slice's 10% on M4 to M7 is left out here. With it the global route
# took 25 minutes in place of 4 and pushed the long spine wires around,
# which took setup from -66 to -247 ps before repair (run top_route_estimate).
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30

# Channels between the pairs
# An east or west pin that lies at the height of a channel between two
# pairs could take its wire to the spine column along the channel on M2,
# 124 um of it on one constant output, at 346 ps of slew (run
# top_rebuild_8). Over the slices only M6 and M7 are free, so M2 to M5 are
# closed to the global router in the channels and at the die's ends too, and
# every port net crosses the slice columns on M6 or M7. The last 5 um before
# each slice's spine edge stay open for the slice pins. Each closed area
# reaches 2 um into the slices, since the router left a gcell row that
# straddles a slice's edge open, and 383 port nets ran along those rows, up
# to 143.5 um of them on M2 to M5 (run top_rebuild_9).
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set pin_margin [expr {round(5.0 * $dbu)}]
set overlap [expr {round(2.0 * $dbu)}]
set columns {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set west [expr {[$box xMin] < ([$core xMin] + [$core xMax]) / 2}]
  dict lappend columns $west [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set closed 0
dict for {west boxes} $columns {
  set boxes [lsort -integer -index 1 $boxes]
  if {$west} {
    set x0 [$core xMin]
    set x1 [expr {[lindex $boxes 0 2] - $pin_margin}]
  } else {
    set x0 [expr {[lindex $boxes 0 0] + $pin_margin}]
    set x1 [$core xMax]
  }
  set bottom [$core yMin]
  foreach box [concat $boxes [list [list 0 [$core yMax] 0 [$core yMax]]]] {
    set top [lindex $box 1]
    if {$top > $bottom} {
      set y0 [expr {max($bottom - $overlap, [$core yMin])}]
      set y1 [expr {min($top + $overlap, [$core yMax])}]
      foreach layer {M2 M3 M4 M5} {
        set_global_routing_region_adjustment \
          [list [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]] \
          -layer $layer -adjustment 1.0
      }
      incr closed
    }
    set bottom [lindex $box 3]
  }
}
if {$closed != 10} {
  error "grt: expected 10 channel and end areas beside the slices, found $closed"
}

# H-tree
# The tree's nets keep the wires that the H-tree script drew and tuned. They
# are held as special wiring while the rest is routed, because both routers
# would otherwise route them again from scratch.
hold_tree_nets

global_route -congestion_iterations 100 -congestion_report_file $report_dir/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners "global route, before repair"

# Repair on the routed estimate. The resizer routes each of its own changes
# again as it makes them, so its time grows with the number of changes, and
# the incremental session then routes what legalization moved.
#
# Routed slews ran up to 1.6 times their global route estimate (run
# top_rebuild_2). With a 20% margin here, 74 pins still ended over the limit
# routed, most of them by up to 1.25 times (run top_rebuild_5), so the margin
# is 40%.
repair_design -slew_margin 40 -cap_margin 10
repair_timing -setup -repair_tns 100 -setup_margin 0
unset_case_analysis [get_ports scan_en]

# Input hold margin
# Routed, the read ports' data registers saw the clock about 20 ps later
# against the mean arrival than this stage estimates, and their input paths,
# which met hold here with 7.6 ps, missed it by 23.4 ps at FF (run
# top_rebuild_4). With their minimum input delay taken 30 ps early, one
# still missed by 3.0 ps, and the probe stream's input registers, which had
# no such margin, by up to 15.9 ps (run top_rebuild_5). Every input on clk
# is therefore taken 40 ps early for the hold repair, and the budget is put
# back after it.
if {![info exists ::core_edge]} {
  error "grt: the functional constraints no longer set core_edge"
}
set core_inputs [get_ports -filter "direction == input" {m0_axi_* m1_axi_* s_axis_probe_* m_axis_join_*}]
set_input_delay {*}$::core_edge -min -40.0 $core_inputs
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 20
set_input_delay {*}$::core_edge -min 0.0 $core_inputs
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
pull_into_column
adopt_new_cells
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $report_dir/grt_congestion_final.rpt
estimate_parasitics -global_routing
report_corners "global route"

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 1 > $report_dir/grt_setup.txt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 1 > $report_dir/grt_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/grt_electrical.txt
report_design_area
report_vt_share

write_db $::env(OUT_ODB)
write_guides [file rootname $::env(OUT_ODB)].guide
