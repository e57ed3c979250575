# Clock tree wires: rule, paths, database wires, parasitics and arrivals

# Layer resistance and capacitance, from the platform's own estimate file
set layer_rc {}
set via_resistance {}
set rc_channel [open $setrc_file]
foreach line [split [read $rc_channel] "\n"] {
  if {[regexp {set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer r c]} {
    dict set layer_rc $layer [list $r $c]
  } elseif {[regexp {set_layer_rc -via (\S+) -resistance (\S+)} $line -> via r]} {
    dict set via_resistance $via $r
  }
}
close $rc_channel
set metal_layers {M1 M2 M3 M4 M5 M6 M7}

# Non-default rule on M6 and M7
# The kit's width table allows 32 nm or at least 160 nm on M6 and M7, so a
# wire of twice the minimum width would fail DRC. The rule keeps the minimum
# width and doubles the spacing, which leaves a free track on each side.
set clock_rule_name htree_spacing
proc create_clock_rule {block} {
  global clock_rule_name
  set tech [ord::get_db_tech]
  set rule [$block findNonDefaultRule $clock_rule_name]
  if {$rule ne "NULL"} {
    return $rule
  }
  set rule [odb::dbTechNonDefaultRule_create $block $clock_rule_name]
  foreach name {M6 M7} {
    set layer [$tech findLayer $name]
    set layer_rule [odb::dbTechLayerRule_create $rule $layer]
    $layer_rule setWidth [$layer getWidth]
    $layer_rule setSpacing [expr {2 * [$layer getSpacing]}]
  }
  return $rule
}

# Paths
# A path is a list of {layer x y} points in microns. Two points on one layer
# are a straight wire, two on different layers at one place a via stack. A
# path starts at its driver pin or at a junction of an earlier path, and ends
# at a sink pin or at a junction that later paths start from. Junctions are
# numbered from 100000, clear of the SPEF's own node numbers.
set net_paths {}
proc pin_layer {iterm} {
  foreach pin [[$iterm getMTerm] getMPins] {
    foreach box [$pin getGeometry] {
      return [[$box getTechLayer] getName]
    }
  }
}
proc pin_node {object} {
  if {[string match *dbBTerm* $object]} {
    return [$object getName]
  }
  return "[[$object getInst] getName]:[[$object getMTerm] getName]"
}
proc add_path {net driver sink points} {
  global net_paths
  set name [$net getName]
  set start [pin_node $driver]
  if {$sink eq ""} {
    set count [expr {[dict exists $net_paths $name] ? [llength [dict get $net_paths $name]] : 0}]
    set end "$name:[expr {100000 + $count}]"
  } else {
    set end [pin_node $sink]
  }
  dict lappend net_paths $name [list $start $end $points]
  return $end
}
proc add_branch {net junction sink points} {
  global net_paths
  dict lappend net_paths [$net getName] [list $junction [pin_node $sink] $points]
}
proc clear_net_paths {net} {
  global net_paths risers
  dict unset net_paths [$net getName]
  dict unset risers [$net getName]
}

# Riser
# A driver pin rises on one via stack to M5, and every path of its net
# starts from the top of that stack. Two stacks in one place would give
# coincident cuts, which the routing check reads as shorts.
set risers {}
proc riser {net driver x y} {
  global risers
  set name [$net getName]
  if {![dict exists $risers $name]} {
    dict set risers $name [add_path $net $driver "" [list [list M1 $x $y] [list M5 $x $y]]]
  }
  return [dict get $risers $name]
}
proc net_length {net {layers {M6 M7}}} {
  global net_paths
  set length 0.0
  foreach path [dict get $net_paths [$net getName]] {
    set previous ""
    foreach point [lindex $path 2] {
      if {$previous ne "" && [lindex $previous 0] eq [lindex $point 0] && [lindex $point 0] in $layers} {
        set length [expr {$length + abs([lindex $point 1] - [lindex $previous 1]) + abs([lindex $point 2] - [lindex $previous 2])}]
      }
      set previous $point
    }
  }
  return $length
}

# Parasitics of the tree nets as SPEF
# Wires are cut into pieces of at most 5 um, each a pi section, and via
# stacks add the platform's via resistance. Wire capacitance is the
# platform's value at minimum spacing, so it is a little high for the
# doubled spacing of the rule.
proc write_tree_spef {file nets} {
  global net_paths layer_rc via_resistance metal_layers
  set channel [open $file w]
  puts $channel "*SPEF \"IEEE 1481-1998\""
  puts $channel "*DESIGN \"hj_gather\""
  puts $channel "*DATE \"\""
  puts $channel "*VENDOR \"\""
  puts $channel "*PROGRAM \"htree\""
  puts $channel "*VERSION \"1\""
  puts $channel "*DESIGN_FLOW \"PIN_CAP NONE\""
  puts $channel "*DIVIDER /"
  puts $channel "*DELIMITER :"
  puts $channel "*BUS_DELIMITER \[ \]"
  puts $channel "*T_UNIT 1 PS"
  puts $channel "*C_UNIT 1 FF"
  puts $channel "*R_UNIT 1 OHM"
  puts $channel "*L_UNIT 1 HENRY"
  puts $channel ""
  foreach net $nets {
    set name [$net getName]
    set caps {}
    set resistors {}
    set node_count 0
    foreach path [dict get $net_paths $name] {
      lassign $path start end points
      set node $start
      set previous [lindex $points 0]
      set last [expr {[llength $points] - 1}]
      for {set k 1} {$k <= $last} {incr k} {
        set point [lindex $points $k]
        set layer [lindex $point 0]
        set target [expr {$k == $last ? $end : "$name:[incr node_count]"}]
        if {$layer eq [lindex $previous 0]} {
          set length [expr {abs([lindex $point 1] - [lindex $previous 1]) + abs([lindex $point 2] - [lindex $previous 2])}]
          lassign [dict get $layer_rc $layer] r c
          set pieces [expr {max(1, int(ceil($length / 5.0)))}]
          set piece_r [expr {1000.0 * $r * $length / $pieces}]
          set piece_c [expr {$c * $length / $pieces}]
          for {set p 1} {$p <= $pieces} {incr p} {
            set next [expr {$p == $pieces ? $target : "$name:[incr node_count]"}]
            lappend resistors [list $node $next $piece_r]
            foreach end_node [list $node $next] {
              set old [expr {[dict exists $caps $end_node] ? [dict get $caps $end_node] : 0.0}]
              dict set caps $end_node [expr {$old + $piece_c / 2.0}]
            }
            set node $next
          }
        } else {
          set low [lsearch $metal_layers [lindex $previous 0]]
          set high [lsearch $metal_layers $layer]
          if {$low > $high} {
            lassign [list $high $low] low high
          }
          set r 0.0
          for {set v [expr {$low + 1}]} {$v <= $high} {incr v} {
            set r [expr {$r + [dict get $via_resistance V$v]}]
          }
          lappend resistors [list $node $target [expr {1000.0 * $r}]]
          set node $target
        }
        set previous $point
      }
    }
    set total 0.0
    dict for {node c} $caps {
      set total [expr {$total + $c}]
    }
    puts $channel "*D_NET $name [format %.4f $total]"
    puts $channel "*CONN"
    foreach iterm [$net getITerms] {
      set direction [expr {[$iterm isOutputSignal] ? "O" : "I"}]
      puts $channel "*I [pin_node $iterm] $direction"
    }
    foreach bterm [$net getBTerms] {
      puts $channel "*P [$bterm getName] I"
    }
    puts $channel "*CAP"
    set index 0
    dict for {node c} $caps {
      if {$c > 0} {
        puts $channel "[incr index] $node [format %.5f $c]"
      }
    }
    puts $channel "*RES"
    set index 0
    foreach resistor $resistors {
      lassign $resistor a b r
      puts $channel "[incr index] $a $b [format %.4f [expr {max($r, 0.001)}]]"
    }
    puts $channel "*END"
    puts $channel ""
  }
  close $channel
}

# Database wires
# Each path becomes a path of the net's wire, on the rule for M6 and M7 and
# on default width below. Consecutive points on one layer are one segment.
#
# The pads of a via stack alone are under the minimum area of their layer,
# so each layer inside a stack gets a short stub along its preferred
# direction, drawn out and back at the layer's width, which keeps pads and
# stub one rectangle. Stub lengths in um.
set stack_patches {M2 {0.022 0} M3 {0 0.022} M4 {0.050 0} M5 {0 0.046} M6 {0.030 0}}

# A stack that stops on M5 (the top of a riser, or the foot of a drop from
# M6) has no stub from the table and relies on the M5 run to its jog. That
# run is zero where the jog search ends at the pin's own height, and the
# pads alone (0.024 x 0.054 um) are under the layer's minimum area. So
# every M5 landing gets a stub that meets the minimum area by itself,
# sized from the layer's width and area in the technology LEF.
set landing_layers {M5}
proc landing_patch {layer_name} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set dbu_per_um [[ord::get_db_block] getDbUnitsPerMicron]
  set width [$layer getWidth]
  set length [expr {int(ceil([$layer getArea] * $dbu_per_um * $dbu_per_um / $width - 1e-6)) - $width}]
  set length [expr {double($length) / $dbu_per_um}]
  if {[$layer getDirection] eq "VERTICAL"} {
    return [list 0 $length]
  }
  return [list $length 0]
}
proc write_wires {nets} {
  global net_paths metal_layers
  set tech [ord::get_db_tech]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    set rule [$net getNonDefaultRule]
    set junctions {}
    foreach path [dict get $net_paths [$net getName]] {
      lassign $path start end points
      set first [lindex $points 0]
      set layer [$tech findLayer [lindex $first 0]]
      set layer_rule [expr {$rule ne "NULL" ? [$rule getLayerRule $layer] : "NULL"}]
      if {[dict exists $junctions $start]} {
        if {$layer_rule ne "NULL"} {
          $encoder newPath [dict get $junctions $start] ROUTED $layer_rule
        } else {
          $encoder newPath [dict get $junctions $start] ROUTED
        }
      } else {
        if {$layer_rule ne "NULL"} {
          $encoder newPath $layer ROUTED $layer_rule
        } else {
          $encoder newPath $layer ROUTED
        }
      }
      set path_ruled [expr {$layer_rule ne "NULL"}]
      set junction [$encoder addPoint [dbu [lindex $first 1]] [dbu [lindex $first 2]]]
      if {![dict exists $junctions $start]} {
        dict set junctions $start $junction
      }
      set previous $first
      set ruled_from ""
      foreach point [lrange $points 1 end] {
        set from [lsearch $metal_layers [lindex $previous 0]]
        set to [lsearch $metal_layers [lindex $point 0]]
        if {$from == $to} {
          if {[dbu [lindex $point 1]] != [dbu [lindex $previous 1]] || [dbu [lindex $point 2]] != [dbu [lindex $previous 2]]} {
            if {$ruled_from ne ""} {
              $encoder newPath $ruled_from ROUTED [$rule getLayerRule [$tech findLayer [lindex $point 0]]]
              set ruled_from ""
              set path_ruled 1
            }
            set junction [$encoder addPoint [dbu [lindex $point 1]] [dbu [lindex $point 2]]]
          }
        } else {
          # Going down from M6 or M7, the wire leaves the rule at the last
          # point on the ruled layer, since the rule has no width below M6
          set step [expr {$to > $from ? 1 : -1}]
          set landing [$tech findLayer [lindex $metal_layers [expr {$from + $step}]]]
          if {$path_ruled && [$rule getLayerRule $landing] eq "NULL"} {
            $encoder newPath $junction ROUTED
            set path_ruled 0
          }
          for {set m $from} {$m != $to} {incr m $step} {
            set low [expr {min($m, $m + $step) + 1}]
            set junction [$encoder addTechVia [$tech findVia VIA$low[expr {$low + 1}]]]
            set pad_layer [lindex $metal_layers [expr {$m + $step}]]
            if {$m + $step != $to} {
              set patch [dict get $::stack_patches $pad_layer]
            } elseif {$pad_layer in $::landing_layers} {
              set patch [landing_patch $pad_layer]
            } else {
              continue
            }
            lassign $patch dx dy
            set x [lindex $previous 1]
            set y [lindex $previous 2]
            $encoder addPoint [dbu [expr {$x + $dx}]] [dbu [expr {$y + $dy}]]
            set junction [$encoder addPoint [dbu $x] [dbu $y]]
          }
          # The wire that follows on M6 or M7 starts a new path from the
          # via, so that it carries the rule rather than the default width
          # of the pin's layer.
          set layer [$tech findLayer [lindex $point 0]]
          if {$rule ne "NULL" && [$rule getLayerRule $layer] ne "NULL"} {
            set ruled_from $junction
          } else {
            set ruled_from ""
          }
        }
        set previous $point
      }
      dict set junctions $end $junction
    }
    $encoder end
  }
}

# Mean late rising arrival over the given pins, from the clk port
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}
