# Slice clock tree, SRAM clock hook-up, then setup and hold repair at both corners

source [file dirname [info script]]/../common/openroad.tcl

read_views {slow fast}
read_db $build_dir/place.odb
read_sdc $::env(SDC)
source $setrc_file
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M5 -clock M2-M5

# The tree is built for M5 wires (19 ohm/um). The platform's clock estimate
# of 51 ohm/um would make the builder put a buffer every few microns.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set clock_net [$block findNet clk]
set report_dir $build_dir/reports
file mkdir $report_dir

# SRAMs off the tree
# The builder would give the seven SRAM clock pins a macro tree of their own,
# balanced against nothing. They are taken off here and hung on the register
# tree below, about 30 ps ahead of the flops, which takes most of the SRAMs'
# 50 ps input hold off the repair.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  if {[$pin getNet] ne $clock_net} {
    error "cts: [$inst getName]/clk is not on clk"
  }
  $pin disconnect
  lappend sram_clock_pins $pin
}
puts "cts: [llength $sram_clock_pins] SRAM clock pins taken off clk"

# Clock gates in SLVT at twice the drive
# The gates sit between two levels of the tree on most flops' clock path, and
# the RTL's ICGx1 in RVT costs about 45 ps there at the slow corner against
# 25 ps for this one. The function is the same.
set gate_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_SL]
set gate_count 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    incr gate_count
  }
}
detailed_placement
puts "cts: $gate_count clock gates now [$gate_master getName]"

# Tree
# SLVT buffers, since every level costs about 25 ps at the slow corner even
# in SLVT, and the builder puts three levels above the gates and three below.
# Of the cluster sizes tried, 30 flops within 50 um and 16 gates within
# 60 um gave the shortest tree.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_SL -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 50 \
  -macro_clustering_size 16 -macro_clustering_max_diameter 60 -repair_clock_nets
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

# Late arrival at the flops, their mean, and that mean counted from the
# clock pin. The pin's own arrival is the SDC driver's delay, which at the
# top belongs to the tap's stub buffer.
proc flop_late_mean {} {
  global macro_names
  set total 0.0
  set count 0
  foreach pin [sta::all_registers -clock_pins] {
    if {[[[$pin instance] cell] name] in $macro_names} continue
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$total / $count}]
}
proc clock_pin_late {} {
  set total 0.0
  set count 0
  foreach iterm [[[ord::get_db_block] findNet clk] getITerms] {
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set total [expr {$total + [get_property [get_pins $name] arrival_max_rise]}]
    incr count
  }
  return [expr {$total / max(1, $count)}]
}

# Latency target
# The spine's tree is planned at 150 ps from its tap, and the two must land
# within 30 ps. A tree that comes out short is padded at its root with
# buffers next to the clock pin, about 20 ps each at the slow corner. A long
# tree is left as built and reported, since the builder's levels are the
# limit then.
set latency_target 150.0
set latency_tolerance 10.0
set clock_port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pad_x [ord::dbu_to_microns [expr {[$clock_port_box xMin] - 2000}]]
set pad_y [ord::dbu_to_microns [$clock_port_box yMin]]
set pad_count 0
set latency [expr {[flop_late_mean] - [clock_pin_late]}]
puts [format "cts: mean flop latency %.1f ps from the pin at slow, late" $latency]
while {$latency < $latency_target - $latency_tolerance && $pad_count < 8} {
  insert_buffer -net clk -buffer_cell BUFx16f_ASAP7_75t_SL -location [list $pad_x $pad_y] \
    -buffer_name clk_pad_$pad_count -net_name clk_pad_net_$pad_count
  incr pad_count
  detailed_placement
  estimate_parasitics -placement
  set latency [expr {[flop_late_mean] - [clock_pin_late]}]
  puts [format "cts: %d root pad buffers, mean flop latency %.1f ps" $pad_count $latency]
}

# SRAM clocks
# An SRAM clock pin loads 25 fF, so each SRAM gets a buffer of its own
# beside the pin. The buffer is fed from the ungated tree net that brings
# the pin closest to 30 ps before the flops' mean. The wire and buffer delay
# from the net to the pin is first guessed, then measured and the choice
# made again, in three rounds over all SRAMs, and the best round is kept.
set sram_lead 30.0
set ungated_nets {}
set frontier [list [$block findNet clk]]
while {[llength $frontier]} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  lappend ungated_nets $net
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm Y]
    if {[$output getNet] ne "NULL"} {
      lappend frontier [$output getNet]
    }
  }
}
set mean_late [flop_late_mean]
set sram_target [expr {$mean_late - $sram_lead}]

proc driver_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      return [list [$iterm getInst] $x $y]
    }
  }
  set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
  return [list "" [$box xMin] [$box yMin]]
}
proc net_arrival {net} {
  set driver [lindex [driver_point $net] 0]
  if {$driver eq ""} {
    return 0.0
  }
  return [get_property [get_pins [$driver getName]/Y] arrival_max_rise]
}

set sram_buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
set srams {}
set sram_index 0
foreach pin $sram_clock_pins {
  lassign [$pin getAvgXY] found pin_x pin_y
  set buffer [odb::dbInst_create $block $sram_buffer_master sram_clock_buffer_$sram_index]
  set buffer_net [odb::dbNet_create $block sram_clock_net_$sram_index]
  $buffer setLocation [expr {$pin_x + 1000}] $pin_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm Y] connect $buffer_net
  $pin connect $buffer_net
  dict set srams $sram_index [dict create pin $pin buffer $buffer x $pin_x y $pin_y \
    offset 30.0 best "" best_error 1e9]
  incr sram_index
}
for {set round 0} {$round < 3} {incr round} {
  dict for {index sram} $srams {
    set ranked {}
    foreach net $ungated_nets {
      lassign [driver_point $net] driver x y
      set distance [expr {(abs($x - [dict get $sram x]) + abs($y - [dict get $sram y])) / 1000.0}]
      set guess [expr {[net_arrival $net] + [dict get $sram offset]}]
      lappend ranked [list [expr {abs($guess - $sram_target) + 0.25 * $distance}] $net]
    }
    set net [lindex [lsort -real -index 0 $ranked] 0 1]
    set input [[dict get $sram buffer] findITerm A]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $net
    dict set srams $index net $net
  }
  estimate_parasitics -placement
  dict for {index sram} $srams {
    set pin [dict get $sram pin]
    set net [dict get $sram net]
    set arrival [get_property [get_pins [[$pin getInst] getName]/clk] arrival_max_rise]
    dict set srams $index offset [expr {$arrival - [net_arrival $net]}]
    if {abs($arrival - $sram_target) < [dict get $sram best_error]} {
      dict set srams $index best $net
      dict set srams $index best_error [expr {abs($arrival - $sram_target)}]
    }
  }
}
dict for {index sram} $srams {
  set input [[dict get $sram buffer] findITerm A]
  $input disconnect
  $input connect [dict get $sram best]
  puts [format "cts: %s/clk on %s, %.1f ps from the target" [[[dict get $sram pin] getInst] getName] \
    [[dict get $sram best] getName] [dict get $sram best_error]]
}
detailed_placement
estimate_parasitics -placement

# Chains again, now leaf by leaf
source [file dirname [info script]]/scan_stitch.tcl
estimate_parasitics -placement

# Port budgets now follow the tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $setrc_file
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_clock_latency -clock clk > $report_dir/cts_latency_before_repair.txt

# Setup, then hold
# Hold is repaired with scan_en free, so that the shift paths along the
# chains and the enable itself are repaired too. The 10 ps margin leaves
# room for the small loss that a flat run at the top shows against the block.
# A margin of 30 ps took 13,655 hold buffers (17% of the cell area).
repair_timing -setup -repair_tns 100 -setup_margin 0
set before_hold {}
foreach inst [$block getInsts] {
  dict set before_hold [$inst getName] 1
}
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 10 -max_buffer_percent 20
set_case_analysis 0 [get_ports scan_en]
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
estimate_parasitics -placement

# Hold buffer area against all cell area
set hold_area 0.0
set cell_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  if {[string match TAPCELL* [$master getName]]} continue
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  set cell_area [expr {$cell_area + $area}]
  if {![dict exists $before_hold [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
puts [format "hold buffers %d, %.1f um2 of %.1f um2 (%.2f%%)" $hold_count $hold_area $cell_area \
  [expr {100 * $hold_area / $cell_area}]]

# Reports
report_cts -out_file $report_dir/cts.txt
report_clock_latency -clock clk > $report_dir/cts_latency.txt
foreach corner {slow fast} {
  puts [format "cts: mean flop arrival %.1f ps at %s, midway early and late, SDC driver included" \
    [mean_clock_arrival clk $corner] $corner]
}
puts [format "cts: mean flop latency %.1f ps from the pin at slow, late" [expr {[flop_late_mean] - [clock_pin_late]}]]
foreach pin $sram_clock_pins {
  set name [[$pin getInst] getName]/clk
  puts [format "cts: %s late %.1f ps, flop mean late %.1f ps" $name \
    [get_property [get_pins $name] arrival_max_rise] $mean_late]
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 1 \
  > $report_dir/cts_hold.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -digits 1 \
  > $report_dir/cts_setup.txt
report_design_area
report_vt_share

write_stage cts
