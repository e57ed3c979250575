# hj_gather spine and hclk trees below the H-tree, then repair at both corners
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/../common/clock_tree.tcl
read_top_corners
read_db $::env(IN_ODB)
read_sdc $::env(TOP_SDC)
source $setrc_file
set_dont_use $dont_use_cells
set_wire_rc -signal -layer M6
set_routing_layers -signal M2-M7 -clock M2-M7

# The spine tree runs on M4 across and M5 along the column. The platform's
# clock estimate (51 ohm/um) would put a buffer every few microns.
set_wire_rc -clock -resistance $clock_wire_resistance -capacitance $clock_wire_capacitance

set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

set tap [$block findInst htree_spine_tap]
if {$tap eq "NULL"} {
  error "cts: no H-tree spine tap; build the H-tree first"
}
set spine_net [[$tap findITerm Y] getNet]

# Spine tree
# The spine's tree is built here level by level below the tap, and the
# builder only makes the small hclk tree. With the builder, the gates had a
# tree of their own, the register tree was padded to match it, and below
# every gate it built a full tree again, which took the spine's flops 207
# to 335 ps from the tap (run clock_trees). Every level is k-means groups of
# the loads below it, with an SLVT buffer at each group's centre:
#
#   leaves    30 ungated flops, or 30 flops of a large gate
#   branches  10 leaves or small gates
#   trunks    5 branches, spread gates or gate clones
#   mains     4 trunks, driven by the tap
#
# The order queue has 512 gates of five flops each, which pass the clock in
# about the time of a leaf buffer once they are SLVT ICGx2 (the RTL's ICGx1
# in RVT takes about twice as long), and stand with the leaves. The output
# register's 16 gates of up to 35 flops are ICGx8DC. As ICGx2 they drove
# their flops late, and the trunks were trimmed towards 567.1 ps in place
# of 515.0 ps.
#
# The skid entry and the four FIFO entries of the join merger have a gate
# of 545 flops each, spread over 260 um of the band. Each gate is cloned,
# one SLVT ICGx8DC for each group of about five of its leaves, placed at
# the group's centre and standing with the branches. As one gate with mid
# buffers below it, its gated net ran about 200 um of M5, and routed, its
# flops were the spine's latest, 30 ps after the rest (run top_rebuild_2).
# Their leaves take about 20 flops, where the ungated leaves take 30. The
# global router keeps only the non-leaf clock nets on M4 and up, so a leaf's
# net is routed on M2 and M3 like a signal, and in the crowded east of the
# band a leaf of 34 FIFO flops with 47 um of M3 left 67.6 ps of slew at TT
# on its farthest flop, against 60 ps (run top_rebuild_8).
#
# A gate of up to 40 flops drives them alone if they lie within 30 um (half
# the perimeter of their box). Otherwise it drives them through buffers of
# its own and stands with the branches, one level up. Driven alone, the
# output register's gates, whose flops spread along the band, left 242.7 ps
# of clock slew at TT against 60 ps (run release_1_0), and with a limit of
# 40 um, 63.3 ps on 33 pins (run top_rebuild_2). Driven alone within 30 um,
# three of the output register's gates, of 35 flops each, still left up to
# 73.6 ps at TT on 60 pins (run top_rebuild_5), so a gate of more than 20
# flops is cloned, one gate for each group of about 18 of its flops. The
# clones stand at the same level, so the flops keep their clock arrival.
proc clone_gate {inst count} {
  set block [ord::get_db_block]
  set gates [list $inst]
  for {set index 1} {$index < $count} {incr index} {
    set clone [odb::dbInst_create $block [$inst getMaster] [$inst getName]_clone_$index]
    foreach pin {ENA SE} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$clone findITerm $pin] connect $net
      }
    }
    set gated_net [odb::dbNet_create $block [$inst getName]_clone_${index}_gclk]
    $gated_net setSigType CLOCK
    [$clone findITerm GCLK] connect $gated_net
    $clone setPlacementStatus PLACED
    lappend gates $clone
  }
  return $gates
}

set small_gate [[ord::get_db] findMaster ICGx2_ASAP7_75t_SL]
set large_gate [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_SL]
set gate_limit 40
set gate_spread 30.0
set gate_sinks 20
set small_gates {}
set split_gates {}
set large_gates {}
set ungated {}
foreach iterm [$spine_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  if {![string match ICG* [[$inst getMaster] getName]]} {
    lappend ungated $iterm
    continue
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  set sinks [lmap load [$gated_net getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
  if {[llength $sinks] <= $gate_limit && [pin_spread $sinks] > $gate_spread} {
    $inst swapMaster $large_gate
    set index [llength $split_gates]
    foreach input [drive_groups [sink_groups $sinks 12] BUFx16f_ASAP7_75t_SL spine_gate_split_$index] {
      $input connect $gated_net
    }
    $inst setLocation {*}[pin_centre $sinks]
    lappend split_gates $iterm
    continue
  }
  if {[llength $sinks] <= $gate_limit} {
    $inst swapMaster [expr {[llength $sinks] > 10 ? $large_gate : $small_gate}]
    if {[llength $sinks] <= $gate_sinks} {
      lappend small_gates $iterm
      continue
    }
    set groups [sink_groups $sinks [expr {$gate_sinks - 2}]]
    foreach group $groups gate [clone_gate $inst [llength $groups]] {
      set gate_net [[$gate findITerm GCLK] getNet]
      foreach sink $group {
        $sink disconnect
        $sink connect $gate_net
      }
      $gate setLocation {*}[pin_centre $group]
      lappend small_gates [$gate findITerm CLK]
    }
    continue
  }
  $inst swapMaster $large_gate
  set index [llength $large_gates]
  set leaves [drive_groups [sink_groups $sinks 20] BUFx16f_ASAP7_75t_SL spine_gate_leaf_$index]
  set groups [sink_groups $leaves 5]
  foreach group $groups gate [clone_gate $inst [llength $groups]] {
    foreach input $group {
      $input connect [[$gate findITerm GCLK] getNet]
    }
    $gate setLocation {*}[pin_centre $group]
    lappend split_gates [$gate findITerm CLK]
  }
  lappend large_gates $iterm
}

set leaves [drive_groups [sink_groups $ungated 30] BUFx16f_ASAP7_75t_SL spine_leaf]
set branches [drive_groups [sink_groups [concat $leaves $small_gates] 10] BUFx16f_ASAP7_75t_SL spine_branch]
set trunks [drive_groups [sink_groups [concat $branches $split_gates] 5] BUFx16f_ASAP7_75t_SL spine_trunk]
set mains [drive_groups [sink_groups $trunks 4] BUFx24_ASAP7_75t_SL spine_main]
foreach input $mains {
  $input connect $spine_net
}
puts [format "cts: %d ungated flops on %d leaves, %d small gates, %d split gates and gate clones, %d large gates, %d branches, %d trunks, %d mains" \
  [llength $ungated] [llength $leaves] [llength $small_gates] [llength $split_gates] [llength $large_gates] \
  [llength $branches] [llength $trunks] [llength $mains]]

# hclk tree
set clock_buffers {BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
clock_tree_synthesis -clk_nets hclk -root_buf BUFx16f_ASAP7_75t_SL -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 25 -repair_clock_nets
set_propagated_clock [all_clocks]
adopt_new_cells
detailed_placement
estimate_parasitics -placement

# Trim
# The mains stand up to 125 um from the tap along the band, and the flops
# below the nearest main came out about 70 ps before those below the
# farthest. Each early main, then each early trunk, gets a slower flavour of
# its buffer until its latest flop nears the latest of nine trunks in ten.
set main_drivers [lmap input $mains {$input getInst}]
set trunk_drivers [lmap input $trunks {$input getInst}]
set trunk_latest [lsort -real [lmap inst $trunk_drivers {latest_late [registers_below [[output_pin $inst] getNet]]}]]
set trim_target [lindex $trunk_latest [expr {int(0.9 * [llength $trunk_latest])}]]
set steps [trim_tree $main_drivers $trim_target 10 {BUFx24_ASAP7_75t_SL BUFx24_ASAP7_75t_L BUFx24_ASAP7_75t_R} 3]
incr steps [trim_tree $trunk_drivers $trim_target 5 {BUFx16f_ASAP7_75t_SL BUFx16f_ASAP7_75t_L BUFx16f_ASAP7_75t_R} 3]
puts [format "cts: mains and trunks trimmed towards %.1f ps (slow, late) in %d steps" $trim_target $steps]

# Chains again, now leaf by leaf
source [file dirname [info script]]/scan_leaf.tcl

# Latency
# The spine's flops should see the clock when the slices' own flops do, so
# that both ends of every slice port keep the budgets they were given. The
# slice view gives its tree's shortest and longest paths from the pin at the
# slow corner, and the target is their midpoint. The taps are matched, so
# the spine tree is counted from its tap. A short tree is padded at the tap
# with buffers of about 20 ps each. The tap is do-not-touch, so
# insert_buffer refuses its net, and each pad is made and wired by hand.
proc slice_tree_paths {lib} {
  set channel [open $lib]
  set text [read $channel]
  close $channel
  set paths {}
  foreach kind {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \x7b\s*values\("([-0-9.]+)"\)} $kind]
    if {![regexp $pattern $text -> value]} {
      error "cts: no $kind clock tree path in $lib"
    }
    lappend paths $value
  }
  return $paths
}

# Spine flop arrivals at one corner, midway between early and late, as the
# port budgets count them, less the tap's arrival (ps)
proc spine_tree {corner} {
  set arrivals [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
  set tap [::clock_arrival::at_vertex [lindex [[get_pins htree_spine_tap/A] vertices] 0] rise]
  set tap_time [expr {1e12 * [dict get $tap clk $corner]}]
  set times {}
  dict for {pin corners} $arrivals {
    lappend times [expr {1e12 * [dict get $corners $corner] - $tap_time}]
  }
  return [list $tap_time [tcl::mathfunc::min {*}$times] \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times] [llength $times]]
}

# The H-tree's taps are matched on its extracted wires (tap report), so the
# slice pins and the spine tap's input see the clock together. On this
# session's placement estimate the slice pins read about 100 ps later than
# the spine tap, because the stubs are estimated on M5 and not on their
# wide M6 and M7 wires, and that estimate is left out of the target. Pads
# of about 20 ps bring the spine's mean within 10 ps of the target.
lassign [slice_tree_paths $::env(SLICE_LIB_SLOW)] slice_shortest slice_longest
set target [expr {($slice_shortest + $slice_longest) / 2.0}]
set tolerance 10.0
puts [format "cts: slice tree %.1f to %.1f ps from its pin at slow, spine target %.1f ps" \
  $slice_shortest $slice_longest $target]

set tap_box [$tap getBBox]
set pad_x [ord::dbu_to_microns [$tap_box xMin]]
set pad_y [ord::dbu_to_microns [$tap_box yMax]]
set spine_net [[$tap findITerm Y] getNet]
for {set pads 0} {$pads <= 8} {incr pads} {
  lassign [spine_tree slow] tap_time low mean high count
  puts [format "cts: %d pad buffers, spine tree %.1f to %.1f ps, mean %.1f ps over %d flops" \
    $pads $low $high $mean $count]
  if {$mean >= $target - $tolerance || $pads == 8} break
  set pad [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL] spine_pad_$pads]
  $pad setLocation [ord::microns_to_dbu $pad_x] [ord::microns_to_dbu $pad_y]
  $pad setPlacementStatus PLACED
  set pad_net [odb::dbNet_create $block spine_pad_net_$pads]
  $pad_net setSigType CLOCK
  foreach iterm [$spine_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $pad_net
    }
  }
  [$pad findITerm A] connect $spine_net
  [$pad findITerm Y] connect $pad_net
  adopt_new_cells
  detailed_placement
  estimate_parasitics -placement
}

# Spaced upper levels
# The tap's net and the mains' and trunks' nets run up to 125 um along the
# band. Routed at default spacing, the tap's net took 52.5 ps from the tap
# to the farthest main, with a 176.7 ps edge there, and these nets carried
# 20 to 30% more capacitance than estimated, much of it coupling (run
# top_rebuild_2). They get double spacing on M4 to M7, at minimum width,
# since the kit allows a wider wire there only from 0.12 um (M4, M5) or
# 0.16 um (M6, M7), with 72 nm to its neighbours. The rule covers every
# layer up to M7, because the global route's parasitics estimate stops on a
# segment of a layer that a net's rule leaves out.
set tech [ord::get_db_tech]
set spaced_rule [odb::dbTechNonDefaultRule_create $block spine_spacing]
foreach name {M1 M2 M3 M4 M5 M6 M7} {
  set layer [$tech findLayer $name]
  set layer_rule [odb::dbTechLayerRule_create $spaced_rule $layer]
  $layer_rule setWidth [$layer getWidth]
  $layer_rule setSpacing [expr {($name in {M4 M5 M6 M7} ? 2 : 1) * [$layer getSpacing]}]
}
set spaced_nets [lsort -unique [lmap input $mains {$input getNet}]]
foreach driver [concat $main_drivers $trunk_drivers] {
  lappend spaced_nets [[output_pin $driver] getNet]
}
foreach net $spaced_nets {
  $net setNonDefaultRule $spaced_rule
}
puts "cts: [llength $spaced_nets] spine nets on the spaced rule"


report_cts -out_file $report_dir/cts.txt
report_clock_latency -clock clk > $report_dir/cts_latency.txt
write_db $::env(OUT_ODB)
