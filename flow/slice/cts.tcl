# Slice clock tree, SRAM clock hook-up, then setup and hold repair at both corners

source [file dirname [info script]]/../common/openroad.tcl
source [file dirname [info script]]/../common/clock_tree.tcl
source [file dirname [info script]]/clock_balance.tcl

read_views {slow fast}
read_db $build_dir/place.odb
read_sdc $::env(SDC)
source $setrc_file
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M5 -clock M2-M5

# The tree is estimated on M4 across and M5 along (about 20 ohm/um). The
# platform's clock estimate of 51 ohm/um would make the builder put a
# buffer every few microns.
set_wire_rc -clock -layers {M4 M5}

set block [ord::get_db_block]
set clock_net [$block findNet clk]
set report_dir $build_dir/reports
file mkdir $report_dir

# SRAMs off the tree
# The builder would give the seven SRAM clock pins a macro tree of their own,
# balanced against nothing. They are taken off here and hung on the register
# tree below, about 30 ps ahead of the flops.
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

# Tree
# The tree is built here level by level, and the builder is not used. It
# put the clock gates on a tree of their own, padded the register tree with
# delay buffers to match it and built a full tree again below every gate,
# which took the latest flop 280 ps from the pin (run clock_trees). Every
# level is k-means groups of the loads below it, with an SLVT buffer at
# each group's centre:
#
#   leaves    30 ungated flops, or 30 flops of a large gate
#   branches  8 leaves or small gates
#   trunks    7 branches or large gates
#   mains     4 trunks
#   root      every main, at their centre
#
# A gate goes in at the level whose delay below matches its own. Every
# gate becomes an SLVT ICGx8DC, which passes the clock in about the time of
# a leaf buffer (33 ps against 32 at the slow corner, where the RTL's ICGx1
# in RVT takes over 100 ps into 30 flops). A gate of up to 40 flops drives
# them alone and stands with the leaves. A larger gate gets leaves of its
# own and stands with the branches. The root
# stands in the middle and not at the pin, because its net is the longest:
# from the pin it reached the far trunks 70 ps after the near ones. With
# the root on all 16 trunks, its global-routed net carried 84 fF and
# reached the west trunks across the merge buffer SRAM 50 ps after the
# nearest, so four mains now share the die between them.
set gate_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_SL]
set gate_limit 40

# Spread gates cloned by location
# Each ROB entry gate drives 31 flops that lie bit by bit across the whole
# ROB gap, and driven alone they left 1,974 clock pins over the 60 ps slew
# limit at TT. Buffers below the gate crowded the two channels beside the
# merge buffer SRAM, and global route then detoured the root's net (run
# slice_clock_slew). So a small gate whose flops spread over more than
# clone_spread um (half perimeter) is cloned instead: its flops are halved
# across their longer side until each group fits, and each group gets its
# own gate at its centre, on the same enable. The clones stand with the
# leaves and take their clock from the nearest branch, so no level and no
# long clock net is added. The enable net crosses the gap in their place.
#
# A group also stays under clone_load flop-um (flops times spread): the 16
# pair queue entry gates drive 34 flops each over 40 to 55 um, and those
# under the spread limit still left 64 pins at up to 78 ps at TT.
set clone_spread 50
set clone_load 1200
proc spread_groups {iterms limit load} {
  set groups {}
  set todo [list $iterms]
  while {[llength $todo]} {
    set todo [lassign $todo group]
    set spread [expr {[llength $group] < 2 ? 0 : [pin_spread $group]}]
    if {$spread <= $limit && $spread * [llength $group] <= $load} {
      lappend groups $group
      continue
    }
    set points [lmap iterm $group {
      lassign [$iterm getAvgXY] found x y
      list $iterm $x $y
    }]
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
      > [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 0}]
    set half [expr {[llength $sorted] / 2}]
    lappend todo [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
  }
  return $groups
}

# Clones of a gate, one for each group after the first; returns the clock
# pins of the gate and its clones
proc clone_gate {inst groups} {
  set block [ord::get_db_block]
  set gated_net [[$inst findITerm GCLK] getNet]
  set clock_pins [list [$inst findITerm CLK]]
  set index 1
  foreach group [lrange $groups 1 end] {
    set clone [odb::dbInst_create $block [$inst getMaster] [$inst getName]_clone_$index]
    foreach pin {ENA SE} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$clone findITerm $pin] connect $net
      }
    }
    set net [odb::dbNet_create $block [$gated_net getName]_clone_$index]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
    }
    lassign [pin_centre $group] x y
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    lappend clock_pins [$clone findITerm CLK]
    incr index
  }

  # The placer put the gate near its enable logic. It goes to the middle of
  # what it drives, so that the gated net stays short.
  lassign [pin_centre [lindex $groups 0]] x y
  $inst setLocation $x $y
  return $clock_pins
}

set small_gates {}
set large_gates {}
set gate_leaves 0
set cloned 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  $inst swapMaster $gate_master
  set clock_pin [$inst findITerm CLK]
  if {[$clock_pin getNet] ne $clock_net} {
    error "cts: [$inst getName]/CLK is not on clk"
  }
  $clock_pin disconnect

  set gated_net [[$inst findITerm GCLK] getNet]
  set sinks [lmap iterm [$gated_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $sinks] > $gate_limit} {
    set sinks [drive_groups [sink_groups $sinks 30] BUFx16f_ASAP7_75t_SL gate_leaf_[llength $large_gates]]
    foreach input $sinks {
      $input connect $gated_net
    }
    incr gate_leaves [llength $sinks]
    set groups [spread_groups $sinks $clone_spread $clone_load]
    lappend large_gates {*}[clone_gate $inst $groups]
  } else {
    set groups [spread_groups $sinks $clone_spread $clone_load]
    lappend small_gates {*}[clone_gate $inst $groups]
  }
  incr cloned [expr {[llength $groups] - 1}]
}

set ungated [lmap iterm [$clock_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
set leaves [drive_groups [sink_groups $ungated 30] BUFx16f_ASAP7_75t_SL clock_leaf]
set branches [drive_groups [sink_groups [concat $leaves $small_gates] 8] BUFx16f_ASAP7_75t_SL clock_branch]
set trunks [drive_groups [sink_groups [concat $branches $large_gates] 7] BUFx16f_ASAP7_75t_SL clock_trunk]

set mains [drive_groups [sink_groups $trunks 4] BUFx16f_ASAP7_75t_SL clock_main]

set root [place_clock_buffer BUFx24_ASAP7_75t_SL clock_root {*}[pin_centre $mains]]
move_to_buffer $mains $root
$root connect $clock_net
puts [format "cts: %d ungated flops on %d leaves, %d small and %d large gates (%d clones among them, %d leaves), %d branches, %d trunks, %d mains" \
  [llength $ungated] [llength $leaves] [llength $small_gates] [llength $large_gates] $cloned $gate_leaves \
  [llength $branches] [llength $trunks] [llength $mains]]
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement
set tree [tree_nets $clock_net]

# Balance
# The k-means levels leave the flops 100 ps apart: the trunks beside the
# root get the clock 35 ps before the far ones, and a trunk's far branch 80
# ps after its near ones. The top's skew limit of 100 ps over all flops of
# the top and the slices leaves the slice about 60 ps. So every driver,
# level by level from the mains down, is slowed while its flops are more
# than the window ahead of the tree's latest: mains and trunks by pad
# buffers in front of their input, branches and leaves first through the
# slower flavours of their own cell. The latest flop itself is not moved.
# Gates are left alone, because a slower gate asks for its enable earlier
# (138 ps of setup in RVT), and their flops follow their branch. Large
# gates stay on the trunk that k-means gives them: hung by arrival, one
# went on a trunk 80 um away.
set balance_window 45.0
set balance_tolerance 3.0

lassign [tree_range $clock_net] first last
set balance_high $last
set balance_low [expr {$last - $balance_window}]
puts [format "cts: flops %.1f to %.1f ps (slow, late) before balancing, window %.1f to %.1f ps" \
  $first $last $balance_low $balance_high]
set main_drivers [lmap input $mains {$input getInst}]
set trunk_drivers [lmap input $trunks {$input getInst}]
set branch_drivers [lmap input $branches {$input getInst}]
set leaf_drivers [concat [lmap input $leaves {$input getInst}] \
  [lmap inst [$block getInsts] {expr {[string match gate_leaf_* [$inst getName]] ? $inst : [continue]}}]]
foreach level {main trunk branch leaf} max_pads {1 2 1 1} judge {mean mean first first} flavours {0 0 1 1} {
  set steps [balance_level [set ${level}_drivers] $balance_low $balance_high $balance_tolerance $max_pads 10 \
    $judge $flavours]
  lassign [tree_range $clock_net] first last
  puts [format "cts: %s level balanced in %d steps, flops %.1f to %.1f ps" $level $steps $first $last]
}
puts "cts: [tcl::mathop::+ 0 {*}[lmap {inst list} $pads {llength $list}]] pad buffers"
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
    if {[string match ICG* [[[$pin instance] cell] name]]} continue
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

# SRAM clocks
# An SRAM clock pin loads 25 fF. The four key banks stand in a column
# 43.2 um apart, and a probe reads all four in one cycle, so they share a
# small H of their own: a buffer between banks 1 and 2 drives one between
# banks 0 and 1 and one between banks 2 and 3, and each of those drives its
# two banks over equal wires. The merge buffer and the ROB macros get a
# buffer each beside the pin. Each of these is hung on the tree so that its
# SRAMs see the clock 30 ps ahead of the flops' mean, which takes most of the
# SRAMs' 50 ps input hold off the repair.
set sram_lead 30.0
set flop_mean [flop_late_mean]
set sram_target [expr {$flop_mean - $sram_lead}]

set banks {}
set sram_entries {}
set sram_index 0
foreach pin $sram_clock_pins {
  set name [[$pin getInst] getName]
  lassign [$pin getAvgXY] found pin_x pin_y
  if {[string match u_key_table.g_bank* $name]} {
    lappend banks [list $pin $pin_x $pin_y]
    continue
  }
  set input [place_clock_buffer BUFx12_ASAP7_75t_SL sram_clock_$sram_index [expr {$pin_x + 1000}] $pin_y]
  move_to_buffer [list $pin] $input
  lappend sram_entries [list $input [list $pin]]
  incr sram_index
}
if {[llength $banks] != 4} {
  error "cts: [llength $banks] key banks found, not 4"
}
set banks [lsort -integer -index 2 $banks]
set bank_x [expr {[lindex $banks 0 1] + 1000}]
set pair_inputs {}
foreach {lower upper} $banks side {south north} {
  set y [expr {([lindex $lower 2] + [lindex $upper 2]) / 2}]
  set input [place_clock_buffer BUFx24_ASAP7_75t_SL bank_clock_$side $bank_x $y]
  move_to_buffer [list [lindex $lower 0] [lindex $upper 0]] $input
  lappend pair_inputs $input
  lappend pair_heights $y
}
set column_y [expr {([lindex $pair_heights 0] + [lindex $pair_heights 1]) / 2}]
set column_input [place_clock_buffer BUFx16f_ASAP7_75t_SL bank_clock_column $bank_x $column_y]
move_to_buffer $pair_inputs $column_input
lappend sram_entries [list $column_input [lmap bank $banks {lindex $bank 0}]]

detailed_placement
estimate_parasitics -placement
set errors [hang_on_tree $sram_entries $tree $sram_target 3 2]
foreach pin $sram_clock_pins {
  puts [format "cts: %s/clk at %.1f ps, target %.1f ps" [[$pin getInst] getName] [late_arrival $pin] $sram_target]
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
set_wire_rc -clock -layers {M4 M5}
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
report_clock_latency -clock clk > $report_dir/cts_latency.txt
foreach corner {slow fast} {
  puts [format "cts: mean flop arrival %.1f ps at %s, midway early and late, SDC driver included" \
    [mean_clock_arrival clk $corner] $corner]
}
puts [format "cts: mean flop latency %.1f ps from the pin at slow, late" [expr {[flop_late_mean] - [clock_pin_late]}]]
foreach pin $sram_clock_pins {
  set name [[$pin getInst] getName]/clk
  puts [format "cts: %s late %.1f ps, flop mean late %.1f ps" $name \
    [get_property [get_pins $name] arrival_max_rise] $flop_mean]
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
