# Slice global route on M2 to M5, with repair on the routed estimate

source [file dirname [info script]]/../common/openroad.tcl
source [file dirname [info script]]/../common/clock_tree.tcl
source [file dirname [info script]]/clock_balance.tcl

read_views {slow fast}
read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $setrc_file
set_dont_use $dont_use_cells

# M6 and above belong to the top, which runs its buses and the H-tree over
# the slice. M1 holds the cell pins and rails only. Keeping the clock to M4
# and M5 gave one gated leaf 295 ps of latency at the fast corner, against
# about 150 ps for the rest.
set_routing_layers -signal M2-M5 -clock M2-M5

# A flat 10% let global route fill M2 and M3 to a net per track in the dense
# logic, which the detailed router could not finish. M2 and M3 are derated
# harder to push demand up to M5, and M4 stays at 10% because the ROB macro
# pins take every M4 track in front of the macros.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M5 0.10
set report_dir $build_dir/reports
file mkdir $report_dir

# Port buffers on the scan inputs and the enable. The RTL leaves scan_in
# without a load and holds scan_en constant, so buffer_ports passed both by.
set block [ord::get_db_block]
set scan_ports {}
foreach port [$block getBTerms] {
  if {[string match scan_in* [$port getName]] || [$port getName] eq "scan_en"} {
    lappend scan_ports $port
  }
}
set index 0
foreach port $scan_ports {
  set box [[lindex [$port getBPins] 0] getBBox]
  insert_buffer -net [[$port getNet] getName] -buffer_cell $port_driver_cell \
    -location [list [ord::dbu_to_microns [expr {[$box xMin] - 1500}]] [ord::dbu_to_microns [$box yMin]]] \
    -buffer_name scan_port_buffer_$index -net_name scan_port_net_$index
  incr index
}

# Gated clock branches
# The tree builder gives the first nets below every clock gate twice the
# spacing. The 64 ROB slot gates and their buffers end up together in the
# middle of the ROB gap, because each slot's flops are spread over the whole
# gap, and these double-spaced nets were in a fifth of the router's markers.
# The rule is taken off every net below a gate. The tree's own root nets
# keep it.
set cleared 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set queue [list [[$inst findITerm GCLK] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr cleared
    }
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$load getMaster] getName]]} continue
      foreach output [$load getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
}
puts "global route: spacing rule taken off $cleared gated clock nets"

# SRAM pin edges
# Every SRAM signal pin is an M4 bar only 24 nm wide (36 nm on the ROB
# macros) at the macro's edge, with the macro's M4 obstruction behind it.
# Where an M5 track runs over that bar, the router may drop a V4 via onto the
# pin, and the via's 46 nm M4 enclosure then reaches past the pin into the
# obstruction. It did so at key bank 3 and the merge buffer and kept both
# shorts through every repair pass, with a free track beside each. Each such
# track is blocked on M5 along the macro, so the via lands on the next track
# outside and reaches the pin on M4.
set tech [ord::get_db_tech]
set m4 [$tech findLayer M4]
set m5 [$tech findLayer M5]
foreach box [[$tech findVia VIA45] getBoxes] {
  if {[$box getTechLayer] eq $m4} {
    set enclosure [expr {([$box xMax] - [$box xMin]) / 2}]
  }
}
set m5_tracks [[$block findTrackGrid $m5] getGridX]
set m5_half_width [expr {[$m5 getWidth] / 2}]
set blocked_tracks 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set macro [$inst getBBox]
  set columns {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    dict set columns [list [$pin xMin] [$pin xMax]] 1
  }
  set tracks {}
  dict for {column unused} $columns {
    lassign $column pin_west pin_east
    foreach track $m5_tracks {
      set west [expr {$track - $enclosure}]
      set east [expr {$track + $enclosure}]
      if {$east <= $pin_west || $west >= $pin_east} continue
      if {($west < $pin_west && $pin_west > [$macro xMin]) || ($east > $pin_east && $pin_east < [$macro xMax])} {
        dict set tracks $track 1
      }
    }
  }
  foreach track [dict keys $tracks] {
    odb::dbObstruction_create $block $m5 [expr {$track - $m5_half_width}] [$macro yMin] \
      [expr {$track + $m5_half_width}] [$macro yMax]
    puts [format "global route: M5 track at x = %.3f um blocked over %s" \
      [ord::dbu_to_microns $track] [$inst getName]]
    incr blocked_tracks
  }
}
puts "global route: $blocked_tracks M5 tracks blocked over SRAM pins"

detailed_placement
global_connect
puts "global route: [llength $scan_ports] scan port buffers"

global_route -congestion_iterations 100 -congestion_report_file $report_dir/grt_congestion.rpt -verbose
estimate_parasitics -global_routing

proc report_corners {label} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "%s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $label $corner \
      [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e12 * [sta::worst_slack_scene $scene min]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
  }
}
report_corners "global route, before repair"


# Repair on the routed estimate, and the nets that changed are routed again
# after legalization. Hold is repaired after the tree only: on the routed
# estimate repair_timing -hold ran for over 13 minutes on 500 to 600
# endpoints without finishing, inside an incremental session or not.
# A slew margin of 10% left 19 pins up to 8% over the limit once routed
# and extracted, so the margin here is 20%.
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -repair_tns 100 -setup_margin 0
unset_case_analysis [get_ports scan_en]

# Hold is not repaired here by repair_timing, so the endpoints that fail
# hold on the routed estimate get a delay cell in front of them. That is
# safe where setup has room for it: scan inputs (the shift path has
# nanoseconds to spare), registers behind input ports, whose budget is
# counted from the mean clock arrival, and any endpoint with more than
# 200 ps of setup slack, since the delay cell takes about 160 ps at SS. A
# margin of 5 ps covers the change that the later legalization and
# incremental route make. It also mends the chain heads that the repair after
# the tree left (RSZ-0064).
# The endpoints are read first, because a pin's slack query starts a new
# search under the paths.
set delay_index 0
for {set round 0} {$round < 3} {incr round} {
  set late_ends {}
  foreach path [find_timing_paths -path_delay min -slack_max 5 -group_path_count 2000] {
    lappend late_ends [get_full_name [get_property $path endpoint]] \
      [get_full_name [get_property $path startpoint]]
  }
  set late_pins {}
  foreach {pin_name start_name} $late_ends {
    # An output port's hold is left to the ECO stage, which repairs it on
    # the routed wires
    if {![string match */* $pin_name]} continue
    set pin [get_pins $pin_name]
    set from_port [expr {![string match */* $start_name]}]
    set setup_slack [get_property $pin slack_max]
    if {![string is double -strict $setup_slack]} {
      set setup_slack 0
    }
    if {[get_property $pin lib_pin_name] eq "SI" || $from_port || $setup_slack > 200} {
      lappend late_pins $pin_name
    }
  }
  if {![llength $late_pins]} break
  foreach pin [lsort -unique $late_pins] {
    insert_buffer -load_pins [get_pins $pin] -buffer_cell HB4xp67_ASAP7_75t_R \
      -buffer_name hold_delay_$delay_index -net_name hold_delay_net_$delay_index
    incr delay_index
  }
  estimate_parasitics -global_routing
}
puts "global route: $delay_index delay cells in front of hold misses"
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $report_dir/grt_congestion_final.rpt
estimate_parasitics -global_routing
report_corners "global route"

# Clock balance on the routed estimate
# The tree was balanced on the placement estimate. Global route takes the
# nets that cross beside the merge buffer SRAM on longer paths, so the
# west half's flops came out about 20 ps later and the clones in the ROB
# gap earlier. The branch and leaf buffers are balanced again here with
# slower flavours only, which keep each cell's footprint and its routes.
# Gates keep their flavour, as in the tree stage. This comes after the
# repair, because a swap left the resizer's parasitics out of step and
# stopped repair_design with EST-0104, estimate or incremental route
# notwithstanding. The ECO stage repairs what the swaps shift.
set clock_net [$block findNet clk]
set branch_drivers {}
set leaf_drivers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match clock_branch_* $name]} {
    lappend branch_drivers $inst
  } elseif {[string match clock_leaf_* $name] || [string match gate_leaf_* $name]} {
    lappend leaf_drivers $inst
  }
}
set balance_estimate -global_routing
lassign [tree_range $clock_net] first last
set balance_high $last
set balance_low [expr {$last - 45.0}]
puts [format "global route: flops %.1f to %.1f ps (slow, late) before balancing" $first $last]
foreach level {branch leaf} {
  set steps [balance_level [set ${level}_drivers] $balance_low $balance_high 3.0 0 10 first 1]
  lassign [tree_range $clock_net] first last
  puts [format "global route: %s level balanced in %d steps, flops %.1f to %.1f ps" $level $steps $first $last]
}
report_corners "global route, after balancing"

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -digits 1 \
  > $report_dir/grt_setup.txt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 1 \
  > $report_dir/grt_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/grt_electrical.txt
report_design_area
report_vt_share

write_stage grt
write_guides $build_dir/grt.guide
