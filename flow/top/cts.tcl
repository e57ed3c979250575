# hj_gather spine and hclk trees below the H-tree, then repair at both corners
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/corners.tcl
read_top_corners
read_db $::env(IN_ODB)
read_sdc $::env(TOP_SDC)
source $setrc_file
set_dont_use $dont_use_cells
set_wire_rc -signal -layer M6
set_routing_layers -signal M2-M7 -clock M2-M7

# The spine tree runs mostly on M4 and M5. The platform's clock estimate
# (51 ohm/um) would put a buffer every few microns.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

# Nets below the taps
# The H-tree is routed and fixed, so the builder gets only the nets below
# the spine tap and the hclk net, and each gated net below them. A gated net
# that is not listed gets no tree at all.
set tap [$block findInst htree_spine_tap]
if {$tap eq "NULL"} {
  error "cts: no H-tree spine tap; build the H-tree first"
}
set roots [list [[$tap findITerm Y] getNet] [$block findNet hclk]]
set clock_nets {}
set gate_count 0
set todo $roots
while {[llength $todo]} {
  set todo [lassign $todo net]
  lappend clock_nets [$net getName]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    lappend todo [[$inst findITerm GCLK] getNet]
    incr gate_count
  }
}
puts "cts: [llength $roots] tap nets and $gate_count gated nets"

# Gates of large registers in SLVT at twice the drive
# The output register and the FIFO entries each load through one gate, which
# is later hung higher on the tree (below). Its enable then has to arrive
# that much earlier, and the RTL's ICGx1 in RVT costs about 20 ps more than
# this cell at the slow corner. The function is the same.
set fast_gate [[ord::get_db] findMaster ICGx2_ASAP7_75t_SL]
set swapped 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  if {[llength [[[$inst findITerm GCLK] getNet] getITerms]] > 64} {
    $inst swapMaster $fast_gate
    incr swapped
  }
}
puts "cts: $swapped gates of large registers now [$fast_gate getName]"

# Tree
# Clusters of 20 flops within 25 um spread the spine flops over 84 ps at the
# slow corner, against 93 ps with the slice's 30 within 50 um. The column is
# only 40 um wide, and some of the larger clusters ran 140 um along it.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
clock_tree_synthesis -clk_nets [join $clock_nets " "] -root_buf BUFx16f_ASAP7_75t_SL -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 25 -repair_clock_nets
set_propagated_clock [all_clocks]
adopt_new_cells
detailed_placement
estimate_parasitics -placement

# Gated branches
# A gate that drives a tree of its own (the output register and the FIFO
# entries, 545 flops each) puts the gate and two or three tree levels below
# the depth of the ungated flops, and its flops came out about 80 ps late.
# Each such gate takes its clock from higher up the spine tree instead: the
# ungated net that brings its flops closest to the mean of all other spine
# flops. The delay from the net to the flops is first guessed from the tree
# as built, then measured and the choice made again, in three rounds, and
# the best round is kept.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "cts: [$net getName] has no driver"
}
proc late_arrival {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}
proc mean_late {iterms} {
  set total 0.0
  foreach iterm $iterms {
    set total [expr {$total + [late_arrival $iterm]}]
  }
  return [expr {$total / [llength $iterms]}]
}
# Flop clock pins below a net, through buffers, and the buffer nets passed
proc tree_below {net} {
  set flops {}
  set nets {}
  set todo [list $net]
  while {[llength $todo]} {
    set todo [lassign $todo net]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        set output [[$iterm getInst] findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend todo [$output getNet]
        }
      } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
        lappend flops $iterm
      }
    }
  }
  return [list $flops $nets]
}

lassign [tree_below [[$tap findITerm Y] getNet]] ungated_flops ungated_nets
set gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set flops [lindex [tree_below [[$inst findITerm GCLK] getNet]] 0]
  if {[llength $flops] > 64} {
    dict set gates [$inst getName] [dict create pin [$inst findITerm CLK] flops $flops]
  }
}
set others {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  if {[get_property $pin lib_pin_name] ne "CLK"} continue
  lappend others [sta::sta_to_db_pin $pin]
}
set gated {}
dict for {name gate} $gates {
  foreach iterm [dict get $gate flops] {
    dict set gated [[$iterm getInst] getName] 1
  }
}
set others [lmap iterm $others {expr {[dict exists $gated [[$iterm getInst] getName]] ? [continue] : $iterm}}]
set gate_target [mean_late $others]
puts [format "cts: %d gates with trees of their own, other spine flops at %.1f ps (slow, late)" \
  [dict size $gates] $gate_target]

dict for {name gate} $gates {
  set pin [dict get $gate pin]
  set offset [expr {[mean_late [dict get $gate flops]] - [late_arrival $pin]}]
  dict set gates $name offset $offset
  dict set gates $name best [$pin getNet]
  dict set gates $name best_error [expr {abs([mean_late [dict get $gate flops]] - $gate_target)}]
  puts [format "cts: %s flops at %.1f ps, %.1f ps after the gate" $name \
    [mean_late [dict get $gate flops]] $offset]
}
for {set round 0} {$round < 3} {incr round} {
  dict for {name gate} $gates {
    set pin [dict get $gate pin]
    lassign [$pin getAvgXY] found pin_x pin_y
    set ranked {}
    foreach net $ungated_nets {
      set driver [net_driver $net]
      lassign [$driver getAvgXY] found x y
      set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / 1000.0}]
      set guess [expr {[late_arrival $driver] + [dict get $gate offset]}]
      lappend ranked [list [expr {abs($guess - $gate_target) + 0.25 * $distance}] $net]
    }
    set net [lindex [lsort -real -index 0 $ranked] 0 1]
    $pin disconnect
    $pin connect $net
    dict set gates $name net $net
  }
  estimate_parasitics -placement
  dict for {name gate} $gates {
    set pin [dict get $gate pin]
    set mean [mean_late [dict get $gate flops]]
    dict set gates $name offset [expr {$mean - [late_arrival [net_driver [dict get $gate net]]]}]
    if {abs($mean - $gate_target) < [dict get $gate best_error]} {
      dict set gates $name best [dict get $gate net]
      dict set gates $name best_error [expr {abs($mean - $gate_target)}]
    }
  }
}
dict for {name gate} $gates {
  set pin [dict get $gate pin]
  $pin disconnect
  $pin connect [dict get $gate best]
}
estimate_parasitics -placement
dict for {name gate} $gates {
  puts [format "cts: %s on %s, flops at %.1f ps, %.1f ps from the target" $name \
    [[dict get $gate best] getName] [mean_late [dict get $gate flops]] \
    [expr {[mean_late [dict get $gate flops]] - $gate_target}]]
}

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

report_cts -out_file $report_dir/cts.txt
report_clock_latency -clock clk > $report_dir/cts_latency.txt
write_db $::env(OUT_ODB)
