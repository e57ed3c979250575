# Scan chains of the spine reordered leaf by leaf after the clock tree

# Each chain keeps its flops, its head and what follows its tail (the first
# slice, or the scan_out[7] buffer). Within the chain the flops are threaded
# again in the snake order of placement, but each flop on a leaf net stands
# at its leaf's centre, so that the chain passes through a leaf's flops in
# one piece. Neighbours on one leaf share their clock, which keeps hold
# repair off most shift paths.
set block [ord::get_db_block]
set column [ord::microns_to_dbu 5.0]
set leaf_limit 64

# The next flop of a chain from a net, through the repeaters that repair put
# on long hops, and the repeaters passed
proc next_flop {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"
        && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      return [list [$iterm getInst] {}]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} continue
    lassign [next_flop $output] flop repeaters
    if {$flop ne ""} {
      return [list $flop [concat [list $inst] $repeaters]]
    }
  }
  return {"" {}}
}

# Scan loads below a net: slice scan inputs and the input of a port buffer
# that drives a scan output, through any repeaters, which are noted in the
# named list
proc scan_loads {net visited_name} {
  upvar $visited_name visited
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] && [string match scan_in* [[$iterm getMTerm] getName]]} {
      lappend found $iterm
    } elseif {[string match BUF* [$master getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} continue
      if {[llength [lsearch -all -glob [lmap bterm [$output getBTerms] {$bterm getName}] scan_out*]]} {
        lappend found $iterm
      } else {
        lappend visited $inst
        lappend found {*}[scan_loads $output visited]
      }
    }
  }
  return $found
}

# The net behind a port's input buffer and the repeaters after it
proc chain_head {port} {
  set net [$port getNet]
  while {[llength [$net getITerms]] == 1} {
    set load [lindex [$net getITerms] 0]
    if {![string match BUF* [[[$load getInst] getMaster] getName]]} break
    set net [[[$load getInst] findITerm Y] getNet]
  }
  return $net
}

# Leaf centres: the mean position of the flops on each clock net that a
# buffer drives, if it has few enough flops to be one cluster
proc clock_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      if {[string match BUF* [[[$iterm getInst] getMaster] getName]] && [llength [$net getITerms]] <= $::leaf_limit + 1} {
        return $net
      }
      return ""
    }
  }
  return ""
}
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc leaf_order {flops} {
  global column
  set sums {}
  foreach inst $flops {
    set leaf [clock_leaf $inst]
    if {$leaf eq ""} continue
    lassign [centre $inst] x y
    if {![dict exists $sums $leaf]} {
      dict set sums $leaf {0 0 0}
    }
    lassign [dict get $sums $leaf] sx sy count
    dict set sums $leaf [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$count + 1}]]
  }
  set keyed {}
  foreach inst $flops {
    lassign [centre $inst] x y
    set leaf [clock_leaf $inst]
    if {$leaf ne ""} {
      lassign [dict get $sums $leaf] sx sy count
      set x [expr {$sx / $count}]
      set y [expr {$sy / $count}]
    }
    set bin [expr {$x / $column}]
    lappend keyed [list $bin [expr {($bin % 2) ? -$y : $y}] [lindex [centre $inst] 1] $inst]
  }
  set keyed [lsort -integer -index 2 $keyed]
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 3}]
}

set reordered 0
set dropped 0
for {set chain 0} {$chain < 8} {incr chain} {
  set head [chain_head [$block findBTerm "scan_in\[$chain\]"]]
  set flops {}
  set repeaters {}
  set net $head
  while 1 {
    lassign [next_flop $net] inst passed
    if {$inst eq ""} break
    lappend flops $inst
    lappend repeaters {*}$passed
    set net [[$inst findITerm QN] getNet]
  }
  if {![llength $flops]} {
    error "scan leaf: chain $chain has no spine flop behind its head"
  }
  # What the old tail fed, other than logic: slice scan inputs and the
  # scan_out[7] port buffer, straight or through repeaters. Only those loads
  # move to the new tail. A repeater on the way can also drive logic, since
  # repair shares its buffers between loads, and it stays where it is.
  set visited {}
  set followers [scan_loads $net visited]
  if {![llength $followers]} {
    error "scan leaf: chain $chain ends on no slice or scan output"
  }
  foreach iterm $followers {
    $iterm disconnect
  }
  set previous $head
  foreach inst [leaf_order $flops] {
    set scan_pin [$inst findITerm SI]
    $scan_pin disconnect
    $scan_pin connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  foreach iterm $followers {
    $iterm connect $previous
  }
  incr reordered [llength $flops]

  # Repeaters of the old hops and of the old tail that now drive nothing
  foreach inst [lreverse [concat $repeaters $visited]] {
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && [llength [$output getITerms]] == 1 && ![llength [$output getBTerms]]} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr dropped
    }
  }
  puts "scan leaf: chain $chain, [llength $flops] spine flops ahead of [llength $followers] followers"
}
puts "scan leaf: $reordered spine flops threaded leaf by leaf, $dropped idle repeaters removed"
