# Slice clock tree balance: slower flavours and pad buffers on early drivers

set pad_master BUFx16f_ASAP7_75t_SL
set pads {}
set pad_count 0
set balance_estimate -placement

proc flop_range {inst} {
  set arrivals {}
  foreach iterm [registers_below [[output_pin $inst] getNet]] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      lappend arrivals [late_arrival $iterm]
    }
  }
  if {![llength $arrivals]} {
    return {}
  }
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
    [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
}

proc clock_input {inst} {
  return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
}

proc swap_master {inst master} {
  replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$master] 0]
}

proc slower_master {inst step} {
  set ladder {SL L R}
  regexp {^(.*_ASAP7_75t_)(SL|L|R)$} [[$inst getMaster] getName] -> base flavour
  set position [expr {[lsearch -exact $ladder $flavour] + $step}]
  if {$position < 0 || $position >= [llength $ladder]} {
    return ""
  }
  return $base[lindex $ladder $position]
}

# A pad goes in front of the driver's input, or is taken out again
proc add_pad {inst} {
  global pads pad_count pad_master
  set input [clock_input $inst]
  set net [$input getNet]
  lassign [$input getAvgXY] found x y
  set pad [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $pad_master] clock_pad_$pad_count]
  set pad_net [odb::dbNet_create [ord::get_db_block] clock_pad_${pad_count}_net]
  $pad_net setSigType CLOCK
  incr pad_count
  $pad setLocation $x $y
  $pad setPlacementStatus PLACED
  [$pad findITerm A] connect $net
  [$pad findITerm Y] connect $pad_net
  $input disconnect
  $input connect $pad_net
  dict lappend pads $inst $pad
}
proc remove_pad {inst} {
  global pads
  set pad [lindex [dict get $pads $inst] end]
  dict set pads $inst [lrange [dict get $pads $inst] 0 end-1]
  set net [[$pad findITerm A] getNet]
  set pad_net [[$pad findITerm Y] getNet]
  set input [clock_input $inst]
  $input disconnect
  $input connect $net
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $pad_net
}
proc pad_depth {inst} {
  global pads
  return [expr {[dict exists $pads $inst] ? [llength [dict get $pads $inst]] : 0}]
}

# One step along a driver's ladder: its own flavours, then its pad's
# flavours, then another pad
proc step_up {inst max_pads flavours} {
  global pads
  if {$flavours && [set master [slower_master $inst 1]] ne ""} {
    swap_master $inst $master
  } elseif {$flavours && [pad_depth $inst] && [set master [slower_master [lindex [dict get $pads $inst] end] 1]] ne ""} {
    swap_master [lindex [dict get $pads $inst] end] $master
  } elseif {[pad_depth $inst] < $max_pads} {
    add_pad $inst
  } else {
    return 0
  }
  return 1
}
proc step_down {inst} {
  global pads
  if {[pad_depth $inst] && [set master [slower_master [lindex [dict get $pads $inst] end] -1]] ne ""} {
    swap_master [lindex [dict get $pads $inst] end] $master
  } elseif {[pad_depth $inst]} {
    remove_pad $inst
  } elseif {[set master [slower_master $inst -1]] ne ""} {
    swap_master $inst $master
  } else {
    return 0
  }
  return 1
}

# Mains and trunks are judged by the mean of their flops and get pads
# only: their input edge is slow after a long net, and an RVT trunk then
# took twice the delay of an SLVT one (64 against 34 ps), which no
# tolerance could follow. The lower levels are judged by their earliest
# flop. A driver steps up only while its latest flop stays under the
# tree's latest by more than its last step took, and one that overshoots
# all the same steps back and stays. The closing rounds only step back.
proc balance_level {drivers low high tolerance max_pads rounds judge flavours} {
  set steps 0
  set held {}
  set step_sizes {}
  set lasts {}
  for {set round 0} {$round < $rounds + 2} {incr round} {
    set changed 0
    foreach inst $drivers {
      if {[dict exists $held $inst]} continue
      set range [flop_range $inst]
      if {![llength $range]} continue
      lassign $range first last mean
      if {[dict exists $lasts $inst]} {
        dict set step_sizes $inst [expr {max(1.0, $last - [dict get $lasts $inst])}]
        dict unset lasts $inst
      }
      set step [expr {[dict exists $step_sizes $inst] ? [dict get $step_sizes $inst] : ($flavours ? 5.0 : 25.0)}]
      set early [expr {$judge eq "mean" ? $mean < ($low + $high) / 2 - $tolerance : $first < $low - $tolerance}]
      if {$last > $high + $tolerance} {
        if {[step_down $inst]} {
          dict set held $inst 1
          incr changed
        }
      } elseif {$round < $rounds && $early && $last + $step < $high} {
        if {[step_up $inst $max_pads $flavours]} {
          dict set lasts $inst $last
          incr changed
        }
      }
    }
    incr steps $changed
    if {$changed} {
      estimate_parasitics $::balance_estimate
    } elseif {$round >= $rounds} {
      break
    }
  }
  return $steps
}

proc tree_range {net} {
  set arrivals {}
  foreach iterm [registers_below $net] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      lappend arrivals [late_arrival $iterm]
    }
  }
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
