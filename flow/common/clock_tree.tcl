# Clock tree procedures shared by the slice and the top

# Late arrival of a clock pin at the slow corner, and the mean over a list (ps)
proc late_arrival {iterm} {
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  return [get_property [get_pins $name] arrival_max_rise]
}
proc mean_late {iterms} {
  set total 0.0
  foreach iterm $iterms {
    set total [expr {$total + [late_arrival $iterm]}]
  }
  return [expr {$total / max(1, [llength $iterms])}]
}

# Output pin that drives a net, or "" for a net driven from a port
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Where a net is driven from, in database units
proc driver_point {net} {
  set driver [net_driver $net]
  if {$driver ne ""} {
    lassign [$driver getAvgXY] found x y
    return [list $x $y]
  }
  set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
  return [list [$box xMin] [$box yMin]]
}

# Arrival at the driver's output, or 0 at a port
proc driver_arrival {net} {
  set driver [net_driver $net]
  if {$driver eq ""} {
    return 0.0
  }
  return [late_arrival $driver]
}

# Nets of a buffer tree below a net, the net itself included
proc tree_nets {net} {
  set nets {}
  set todo [list $net]
  while {[llength $todo]} {
    set todo [lassign $todo net]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend todo $output
      }
    }
  }
  return $nets
}

# Register clock pins below a net, through buffers and clock gates
proc registers_below {net} {
  set registers {}
  set todo [list $net]
  while {[llength $todo]} {
    set todo [lassign $todo net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set name [$master getName]
      if {[string match BUF* $name] || [string match ICG* $name]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend todo [$output getNet]
          }
        }
      } elseif {[$master isSequential] || [$master isBlock]} {
        lappend registers $iterm
      }
    }
  }
  return $registers
}

# Sinks split into groups of about size by location
# K-means on the pin positions, seeded evenly along the longer axis. A group
# that ends up more than half again as large as asked is halved across its
# longer side, so no leaf driver gets an outsized load.
proc sink_groups {iterms size} {
  set points {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend points [list $iterm $x $y]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    > [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set count [expr {max(1, int(ceil([llength $points] / double($size))))}]
  set sorted [lsort -integer -index $axis $points]
  set centres {}
  for {set k 0} {$k < $count} {incr k} {
    set point [lindex $sorted [expr {int(($k + 0.5) * [llength $sorted] / $count)}]]
    lappend centres [lrange $point 1 2]
  }

  for {set round 0} {$round < 15} {incr round} {
    set members [lrepeat $count {}]
    foreach point $points {
      lassign $point iterm x y
      set best 0
      set best_distance Inf
      set k 0
      foreach centre $centres {
        set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
        if {$distance < $best_distance} {
          set best $k
          set best_distance $distance
        }
        incr k
      }
      lset members $best [concat [lindex $members $best] [list $point]]
    }
    set centres [lmap group $members centre $centres {
      if {![llength $group]} {
        set centre
      } else {
        list [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / [llength $group]}] \
          [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 2}]] / [llength $group]}]
      }
    }]
  }

  set groups {}
  set todo [lmap group $members {expr {[llength $group] ? $group : [continue]}}]
  while {[llength $todo]} {
    set todo [lassign $todo group]
    if {[llength $group] <= 1.5 * $size} {
      lappend groups [lmap point $group {lindex $point 0}]
      continue
    }
    set xs [lmap point $group {lindex $point 1}]
    set ys [lmap point $group {lindex $point 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
      > [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $group]
    set half [expr {[llength $sorted] / 2}]
    lappend todo [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
  }
  return $groups
}

# Centre of a list of pins (database units)
proc pin_centre {iterms} {
  set total_x 0
  set total_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    incr total_x $x
    incr total_y $y
  }
  set count [expr {max(1, [llength $iterms])}]
  return [list [expr {$total_x / $count}] [expr {$total_y / $count}]]
}

# Half the perimeter of the box around a list of pins (um)
proc pin_spread {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
}

# A new clock buffer at a point, with its output net; returns its input pin
proc place_clock_buffer {master name x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm Y] connect $net
  return [$buffer findITerm A]
}

# Moves pins from their net to the output net of a buffer
proc move_to_buffer {iterms input} {
  set net [[[$input getInst] findITerm Y] getNet]
  foreach iterm $iterms {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
  }
}

# One buffer for each group of sinks, at the group's centre; returns the
# buffers' input pins
proc drive_groups {groups master prefix} {
  set inputs {}
  set index 0
  foreach group $groups {
    lassign [pin_centre $group] x y
    set input [place_clock_buffer $master ${prefix}_$index $x $y]
    move_to_buffer $group $input
    lappend inputs $input
    incr index
  }
  return $inputs
}

# Hangs clock inputs on a built tree
# Each entry is a clock input (a gate's CLK or a buffer's A) and the register
# pins below it. Each input goes on the tree net that brings the mean of its
# registers nearest the target. The delay from the net's driver to the
# registers is first measured on the nearest net, then the choice is made
# again from the measured delay, and the best round is kept. A net takes at
# most load_limit hung inputs, so that no tree buffer ends up with a slow
# edge. Distance to the driver is charged at 0.25 ps/um.
proc hang_on_tree {entries nets target rounds load_limit} {
  set count [llength $entries]
  set offsets [lrepeat $count 0.0]
  set best [lrepeat $count ""]
  set best_error [lrepeat $count 1e9]
  set driver_points {}
  foreach net $nets {
    dict set driver_points $net [driver_point $net]
  }

  for {set round 0} {$round <= $rounds} {incr round} {
    set loads {}
    set chosen {}
    set arrivals {}
    foreach net $nets {
      dict set arrivals $net [driver_arrival $net]
    }
    foreach entry $entries offset $offsets {
      lassign $entry input registers
      lassign [$input getAvgXY] found pin_x pin_y
      set ranked {}
      foreach net $nets {
        if {[dict exists $loads $net] && [dict get $loads $net] >= $load_limit} continue
        lassign [dict get $driver_points $net] x y
        set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / 1000.0}]
        if {$round == 0} {
          set cost $distance
        } else {
          set cost [expr {abs([dict get $arrivals $net] + $offset - $target) + 0.25 * $distance}]
        }
        lappend ranked [list $cost $net]
      }
      set net [lindex [lsort -real -index 0 $ranked] 0 1]
      dict incr loads $net
      if {[$input getNet] ne "NULL"} {
        $input disconnect
      }
      $input connect $net
      lappend chosen $net
    }
    estimate_parasitics -placement
    set index 0
    foreach entry $entries net $chosen {
      lassign $entry input registers
      set mean [mean_late $registers]
      lset offsets $index [expr {$mean - [driver_arrival $net]}]
      if {abs($mean - $target) < [lindex $best_error $index]} {
        lset best $index $net
        lset best_error $index [expr {abs($mean - $target)}]
      }
      incr index
    }
  }

  foreach entry $entries net $best {
    set input [lindex $entry 0]
    $input disconnect
    $input connect $net
  }
  estimate_parasitics -placement
  return $best_error
}

# Latest late arrival over a list of pins (ps)
proc latest_late {iterms} {
  return [tcl::mathfunc::max {*}[lmap iterm $iterms {late_arrival $iterm}]]
}

# Output pin of an instance
proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Trims a built tree by slowing its early drivers
# Each driver whose latest register arrives more than the tolerance before
# the target moves one step along its ladder of slower masters, and one that
# overshoots moves back. The last two rounds only move back. Swapping a
# master keeps the cell count and placement, where a delay buffer would add
# a level.
proc trim_tree {drivers target tolerance ladder rounds} {
  set steps 0
  for {set round 0} {$round < $rounds + 2} {incr round} {
    set changed 0
    foreach driver $drivers {
      set position [lsearch -exact $ladder [[$driver getMaster] getName]]
      if {$position < 0} continue
      set latest [latest_late [registers_below [[output_pin $driver] getNet]]]
      if {$round < $rounds && $latest < $target - $tolerance && $position < [llength $ladder] - 1} {
        $driver swapMaster [[ord::get_db] findMaster [lindex $ladder [expr {$position + 1}]]]
        incr changed
      } elseif {$latest > $target + $tolerance && $position > 0} {
        $driver swapMaster [[ord::get_db] findMaster [lindex $ladder [expr {$position - 1}]]]
        incr changed
      }
    }
    incr steps $changed
    if {$changed} {
      estimate_parasitics -placement
    } elseif {$round >= $rounds} {
      break
    }
  }
  return $steps
}
