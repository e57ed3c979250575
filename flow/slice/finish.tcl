# Routed slice: extraction, timing at both corners, netlist, SPEF and figures

source [file dirname [info script]]/../common/openroad.tcl

read_views {slow fast}
read_db $build_dir/$::env(FINAL_STAGE).odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set report_dir $build_dir/reports
file mkdir $report_dir

# The kit has one set of extraction rules, so both corners get the same
# parasitics, and each corner's SPEF is written from the one extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {slow fast} {
  write_spef $build_dir/${design}_$corner.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/${design}_$corner.spef
}

# Timing at each corner
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts [format "routed %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $corner \
    [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
    [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
    [expr {1e12 * [sta::worst_slack_scene $scene min]}] \
    [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
  report_checks -path_delay max -scenes $corner -group_path_count 20 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 1 > $report_dir/route_setup_$corner.txt
  report_checks -path_delay min -scenes $corner -group_path_count 20 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 1 > $report_dir/route_hold_$corner.txt
  report_clock_latency -clock clk -scenes $corner > $report_dir/route_latency_$corner.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/route_electrical.txt

# Clock tree figures at each corner, midway between early and late and
# counted from the clock pin, whose own arrival is the SDC driver's delay
set block [ord::get_db_block]
set flop_arrivals [dict get [::clock_arrival::latencies $macro_names] clk]
set root_pin [lindex [[$block findNet clk] getITerms] 0]
set root_name [[$root_pin getInst] getName]/[[$root_pin getMTerm] getName]
set root_arrivals [dict get [::clock_arrival::at_vertex [lindex [[get_pins $root_name] vertices] 0] rise] clk]
foreach corner {slow fast} {
  set pin_arrival [expr {1e12 * [dict get $root_arrivals $corner]}]
  set latencies {}
  dict for {pin corners} $flop_arrivals {
    lappend latencies [expr {1e12 * [dict get $corners $corner] - $pin_arrival}]
  }
  set low [tcl::mathfunc::min {*}$latencies]
  set high [tcl::mathfunc::max {*}$latencies]
  puts [format "clock tree %s: %d flops, latency from the pin min %.1f, max %.1f, mean %.1f ps, skew %.1f ps, pin %.1f ps" \
    $corner [llength $latencies] $low $high [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}] \
    [expr {$high - $low}] $pin_arrival]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set sram_arrivals [::clock_arrival::at_vertex [lindex [[get_pins [$inst getName]/clk] vertices] 0] rise]
    puts [format "clock tree %s: %s/clk at %.1f ps from the pin" $corner [$inst getName] \
      [expr {1e12 * [dict get $sram_arrivals clk $corner] - $pin_arrival}]]
  }
}

# Hold buffers are the ones that repair_timing named for hold. Fill, taps
# and macros are not counted as cell area.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
puts [format "hold buffers: %d, %.1f of %.1f um2 (%.2f%%)" $hold_count $hold_area $cell_area \
  [expr {100 * $hold_area / $cell_area}]]
report_vt_share
report_design_area

# Netlist without the physical-only cells
write_verilog -remove_cells {TAPCELL* FILLER*} $build_dir/$design.v
