# Four scan chains stitched by location

# The slice is cut into four bands of equal flop count, south to north,
# one chain a band. Each chain starts and ends near the east edge, where
# its ports are: it runs west through the lower half of its band and back
# east through the upper half, snaking north and south in columns of 5 um.
# Run again after the clock tree, it stitches each flop at the centre of its
# leaf clock net, so that a chain passes through a leaf's flops in one piece,
# south to north. Neighbours on one leaf share their clock, which keeps hold
# repair off most shift paths.
set block [ord::get_db_block]
set chains 4
set column [ord::microns_to_dbu 5.0]
set leaf_limit 64

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}

# Leaf nets: driven by a clock buffer, with few enough flops to be one
# cluster. Each holds the sums of its flops' centres and their count.
proc is_leaf {net limit} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [expr {[string match BUF* [[[$iterm getInst] getMaster] getName]] \
        && [llength [$net getITerms]] <= $limit + 1}]
    }
  }
  return 0
}
set leaf_sums {}
foreach inst $scan_flops {
  set net [[$inst findITerm CLK] getNet]
  if {![dict exists $leaf_sums $net]} {
    dict set leaf_sums $net [expr {[is_leaf $net $leaf_limit] ? {0 0 0} : {}}]
  }
  set sums [dict get $leaf_sums $net]
  if {![llength $sums]} continue
  lassign $sums x y count
  set box [$inst getBBox]
  dict set leaf_sums $net [list [expr {$x + ([$box xMin] + [$box xMax]) / 2}] \
    [expr {$y + ([$box yMin] + [$box yMax]) / 2}] [expr {$count + 1}]]
}

# {inst x y}, x and y being where the flop is stitched. The flops are sorted
# by their own height first, which orders each leaf south to north, since
# every later sort keeps the order of equal keys.
set flops {}
foreach inst $scan_flops {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set own_y $y
  set leaf [dict get $leaf_sums [[$inst findITerm CLK] getNet]]
  if {[llength $leaf]} {
    lassign $leaf sum_x sum_y count
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
  }
  lappend flops [list $inst $x $y $own_y]
}
set flops [lsort -integer -index 2 [lsort -integer -index 3 $flops]]
set count [llength $flops]
if {$count < $chains} {
  error "scan stitch: only $count scan flops"
}

proc snake {flops direction} {
  upvar column column
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set bin [expr {$x / $column}]
    if {$direction eq "west"} {
      set bin [expr {-$bin}]
    }
    set along [expr {($bin % 2) ? -$y : $y}]
    lappend keyed [list $bin $along $flop]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# The net that a port's input buffer drives, or the port's own net
proc scan_input_net {port} {
  set net [$port getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set load [lindex $loads 0]
    if {[string match BUF* [[[$load getInst] getMaster] getName]]} {
      return [[[$load getInst] findITerm Y] getNet]
    }
  }
  return $net
}

# The input pin of the port buffer that drives a scan output
proc scan_output_pin {port} {
  foreach iterm [[$port getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [[$iterm getInst] findITerm A]
    }
  }
  error "scan stitch: [$port getName] has no port buffer"
}

for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set band [lsort -integer -index 2 [lrange $flops $first $last]]
  set half [expr {[llength $band] / 2}]
  set order [concat [snake [lrange $band 0 [expr {$half - 1}]] west] \
                    [snake [lrange $band $half end] east]]

  set previous [scan_input_net [$block findBTerm "scan_in\[$chain\]"]]
  foreach flop $order {
    set inst [lindex $flop 0]
    set scan_pin [$inst findITerm SI]
    $scan_pin disconnect
    $scan_pin connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  set out_pin [scan_output_pin [$block findBTerm "scan_out\[$chain\]"]]
  set old_net [$out_pin getNet]
  $out_pin disconnect
  $out_pin connect $previous

  # The RTL's constant output, if its tie now drives nothing
  if {$old_net ne "NULL" && [llength [$old_net getITerms]] + [llength [$old_net getBTerms]] <= 1} {
    foreach iterm [$old_net getITerms] {
      set tie [$iterm getInst]
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
    }
    if {[llength [$old_net getITerms]] + [llength [$old_net getBTerms]] == 0} {
      odb::dbNet_destroy $old_net
    }
  }
  puts "scan chain $chain: [llength $order] flops"
}

# Buffers whose only load was a scan input before a second stitch now drive
# nothing, and go
set removed 1
set removed_count 0
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
    incr removed_count
  }
}
if {$removed_count} {
  puts "scan stitch: $removed_count buffers left without a load removed"
}
