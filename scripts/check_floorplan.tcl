# Floorplan and scan targets of one level (openroad -exit; CHECK_LEVEL=top|slice, CHECK_ODB=database, CHECK_STAGE=floorplan before the chains exist)

set level $::env(CHECK_LEVEL)
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set failures 0

proc report {check ok text} {
  puts [format "%s %-12s %s" [expr {$ok ? "PASS" : "FAIL"}] $check $text]
  if {!$ok} { incr ::failures }
}
proc um {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }
proc box_um {box} { return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] }

# Targets
set channel_limit 12.0
set slice_utilization 53.0
set frozen [expr {[info exists ::env(RTL_FROZEN)] && $::env(RTL_FROZEN)}]
switch $level {
  top {
    set macro_master hj_slice
    set top_signal_layer M7
    set keepout_minimum 10.0
    set chain_count 8
  }
  slice {
    set macro_master {fakeram_256x64 fakeram7_64x256}
    set top_signal_layer M5
    set keepout_minimum 2.0
    set chain_count 4
  }
  default { error "CHECK_LEVEL must be top or slice" }
}

set die [box_um [$block getDieArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $macro_master} { lappend macros $inst }
}
set rows {}
foreach row [$block getRows] { lappend rows [box_um [$row getBBox]] }
set row_x0 [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 0}]]
set row_x1 [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 2}]]

# Utilization: cells, taps and macros over the core, and cells over the rows
set cell_area 0.0
set macro_area 0.0
set row_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
foreach row $rows {
  lassign $row x0 y0 x1 y1
  set row_area [expr {$row_area + ($x1 - $x0) * ($y1 - $y0)}]
}
set core [box_um [$block getCoreArea]]
set core_area [expr {([lindex $core 2] - [lindex $core 0]) * ([lindex $core 3] - [lindex $core 1])}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set text [format "%.1f%% of the core with macros, %.1f%% of the rows without" $utilization \
  [expr {100.0 * $cell_area / $row_area}]]
if {$level eq "slice" && $frozen} {
  report utilization [expr {abs($utilization - $slice_utilization) <= 1.0}] \
    "$text, target [format %.0f $slice_utilization]% at RTL freeze"
} else {
  puts [format "INFO %-12s %s" utilization $text]
}

# Keep-outs: a halo or cut rows around every macro
proc gap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {max(0.0, max($bx0 - $ax1, $ax0 - $bx1))}]
  set dy [expr {max(0.0, max($by0 - $ay1, $ay0 - $by1))}]
  return [expr {max($dx, $dy)}]
}
set closest 1e9
set bad {}
foreach inst $macros {
  set box [box_um [$inst getBBox]]
  set nearest 1e9
  foreach row $rows { set nearest [expr {min($nearest, [gap $box $row])}] }
  set closest [expr {min($closest, $nearest)}]
  set halo [$inst getHalo]
  if {$nearest < $keepout_minimum || ($level eq "top" && $halo eq "NULL")} {
    lappend bad [$inst getName]
  }
}
report keepouts [expr {[llength $macros] > 0 && ![llength $bad]}] \
  [format "%d macros, nearest row %.2f um, at least %.1f um%s" [llength $macros] $closest $keepout_minimum \
    [expr {[llength $bad] ? ", short: [join $bad]" : ""}]]

# Pins: edge and layer of each group
proc pin_place {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [list [[$box getTechLayer] getName] [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
  }
  return {}
}
proc pin_edge {x y} {
  global die_x0 die_y0 die_x1 die_y1
  if {abs($x - $die_x0) < 1.0} { return west }
  if {abs($x - $die_x1) < 1.0} { return east }
  if {abs($y - $die_y1) < 1.0} { return north }
  if {abs($y - $die_y0) < 1.0} { return south }
  return inside
}
set pin_rules {}
if {$level eq "top"} {
  set pair_y {}
  foreach inst $macros {
    regexp {(\d+)$} [$inst getName] -> index
    dict set pair_y [expr {$index / 2}] [lrange [box_um [$inst getBBox]] 1 3]
  }
  set north_half [list [lindex [dict get $pair_y 1] 0] [lindex [dict get $pair_y 0] 2]]
  set south_half [list [lindex [dict get $pair_y 3] 0] [lindex [dict get $pair_y 2] 2]]
  set middle [list [lindex [dict get $pair_y 2] 0] [lindex [dict get $pair_y 1] 2]]
  set spine [list $row_x0 $row_x1]
  # pattern, edge, layer, span along the edge
  set pin_rules [list \
    {m0_axi_*} west M6 $north_half \
    {m1_axi_*} west M6 $south_half \
    {s_axis_probe_*} east M6 $middle \
    {m_axis_join_*} east M6 $middle \
    {ahb_*} north * $spine \
    {hclk} north * $spine \
    {hresetn} north * $spine \
    {clk} south * $spine \
    {rst_n} south * $spine \
    {scan_*} south * $spine]
} else {
  set pin_rules [list * east M4 [list $die_y0 $die_y1]]
}
set counts {}
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set place [pin_place $bterm]
  if {$place eq ""} {
    lappend misplaced "$name unplaced"
    continue
  }
  lassign $place layer x y
  set edge [pin_edge $x $y]
  dict incr counts "$edge $layer"
  set rule ""
  foreach {pattern want_edge want_layer span} $pin_rules {
    if {[string match $pattern $name]} { set rule [list $want_edge $want_layer $span]; break }
  }
  if {$rule eq ""} {
    lappend misplaced "$name has no rule"
    continue
  }
  lassign $rule want_edge want_layer span
  set along [expr {$edge in {west east} ? $y : $x}]
  if {$edge ne $want_edge || ![string match $want_layer $layer] \
      || $along < [lindex $span 0] || $along > [lindex $span 1]} {
    lappend misplaced "$name $edge $layer [format %.1f $along]"
  }
}
set summary [join [lmap {key count} $counts {list $key $count}] ", "]
report pins [expr {![llength $misplaced]}] "$summary[expr {[llength $misplaced] ? "; [llength $misplaced] off: [join [lrange $misplaced 0 4] {, }]" : ""}]"

# Orientation: the side that a macro's signal pins face
proc pin_side {inst} {
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    foreach mpin [[$iterm getMTerm] getMPins] {
      set pin_box [$iterm getBBox]
      set sum [expr {$sum + ([$pin_box xMin] + [$pin_box xMax]) / 2.0 - $centre}]
      incr count
      break
    }
  }
  if {!$count} { return none }
  return [expr {$sum > 0 ? "east" : "west"}]
}
set wrong {}
if {$level eq "top"} {
  foreach inst $macros {
    regexp {(\d+)$} [$inst getName] -> index
    set box [box_um [$inst getBBox]]
    set west [expr {[lindex $box 2] < ($die_x0 + $die_x1) / 2}]
    set want [expr {$index % 2 ? "MY" : "R0"}]
    set face [expr {$index % 2 ? "west" : "east"}]
    if {[$inst getOrient] ne $want || $west != ($index % 2 == 0) || [pin_side $inst] ne $face} {
      lappend wrong "[$inst getName] [$inst getOrient] pins [pin_side $inst]"
    }
  }
  # Both pins of a signal at one height across each pair
  foreach pair {0 1 2 3} {
    set west_pin [[$block findInst u_slice[expr {2 * $pair}]] findITerm clk]
    set east_pin [[$block findInst u_slice[expr {2 * $pair + 1}]] findITerm clk]
    if {abs([[$west_pin getBBox] yMin] - [[$east_pin getBBox] yMin]) > 0} {
      lappend wrong "pair $pair clk pins at different heights"
    }
  }
  set intended "slices R0 west and MY east, pins facing the spine"
} else {
  foreach inst $macros {
    if {[string match -nocase *merge* [$inst getName]]} continue
    if {[pin_side $inst] ne "east"} {
      lappend wrong "[$inst getName] [$inst getOrient] pins [pin_side $inst]"
    }
  }
  set intended "key banks inward and ROB macros toward the spine edge, pins east"
}
report orientation [expr {[llength $macros] > 0 && ![llength $wrong]}] \
  "$intended[expr {[llength $wrong] ? "; wrong: [join $wrong {, }]" : ""}]"

# Channels between slices and between a slice and the spine rows
if {$level eq "top"} {
  set widths {}
  foreach inst $macros {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    if {$x1 <= $row_x0} { lappend widths [expr {$row_x0 - $x1}] }
    if {$x0 >= $row_x1} { lappend widths [expr {$x0 - $row_x1}] }
    foreach other $macros {
      lassign [box_um [$other getBBox]] ox0 oy0 ox1 oy1
      if {$ox0 < $x1 && $x0 < $ox1 && $oy0 >= $y1} {
        set above [expr {$oy0 - $y1}]
        set nearest 1
        foreach third $macros {
          lassign [box_um [$third getBBox]] tx0 ty0 tx1 ty1
          if {$tx0 < $x1 && $x0 < $tx1 && $ty0 >= $y1 && $ty0 < $oy0} { set nearest 0 }
        }
        if {$nearest} { lappend widths $above }
      }
    }
  }
  set widest [tcl::mathfunc::max {*}$widths]
  report channels [expr {[llength $widths] == 14 && $widest <= $channel_limit}] \
    [format "%d channels, %.2f to %.2f um, at most %.0f um" [llength $widths] \
      [tcl::mathfunc::min {*}$widths] $widest $channel_limit]
}

# Scan chains, traced from each scan_in to its scan_out through buffers,
# scan flops and the slices' own chains
proc is_buffer {master} {
  return [regexp {^(BUF|INV|HB)} [$master getName]]
}
proc clock_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 50 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} { set input [$inst findITerm CLK] }
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}
proc next_links {net} {
  set found {}
  set todo [list $net]
  set seen {}
  while {[llength $todo]} {
    set todo [lassign $todo net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
        lappend found [list block $inst $index]
      } elseif {$pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[is_buffer $master]} {
        lappend todo [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}
set chained {}
set chain_texts {}
set chain_ok 1
for {set index 0} {$index < $chain_count} {incr index} {
  set start [$block findBTerm "scan_in\[$index\]"]
  if {$start eq "NULL"} {
    set chain_ok 0
    lappend chain_texts "$index: no scan_in port"
    continue
  }
  set net [$start getNet]
  set flops 0
  set clocks {}
  set end ""
  for {set step 0} {$step < 100000} {incr step} {
    set links [next_links $net]
    set link [lsearch -inline -not -index 0 $links port]
    if {$link eq ""} { set link [lindex $links 0] }
    if {[llength $links] == 0} { set end broken; break }
    switch [lindex $link 0] {
      port { set end [lindex $link 1]; break }
      block {
        lassign $link kind inst chain
        dict set clocks [clock_of [$inst findITerm clk]] 1
        incr flops
        set net [[$inst findITerm "scan_out\[$chain\]"] getNet]
      }
      flop {
        set inst [lindex $link 1]
        if {[dict exists $chained [$inst getName]]} { set end loop; break }
        dict set chained [$inst getName] 1
        dict set clocks [clock_of [$inst findITerm CLK]] 1
        incr flops
        set output [$inst findITerm QN]
        if {$output eq "NULL"} { set output [$inst findITerm Q] }
        set net [$output getNet]
      }
    }
  }
  set ok [expr {$end eq "scan_out\[$index\]" && $flops > 0 && [dict size $clocks] == 1}]
  if {!$ok} { set chain_ok 0 }
  lappend chain_texts "$index: $flops links on [join [dict keys $clocks] /] to [expr {$end eq "" ? "nowhere" : $end}]"
}
set loose 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $chained [$inst getName]]} { incr loose }
}
# The top's chains are stitched at placement, so a floorplan has none yet
if {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) eq "floorplan"} {
  puts [format "%s %-12s %s" INFO scan "not stitched before placement"]
} else {
  report scan [expr {$chain_ok && !$loose}] "$chain_count chains ([join $chain_texts {; }]), $loose scan flops off every chain"
}

# Routing layers: signals up to the level's top layer, M8 and M9 for supplies
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set setting [$block getMaxRoutingLayer]
set high {}
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {!$supply && [$layer getRoutingLevel] > $top_level} { lappend high [$bterm getName] }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
      lappend high [$net getName]
      break
    }
  }
}
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL"} { dict set supply_layers [$layer getName] 1 }
    }
  }
}
set need_supply [expr {$level eq "top" ? {M8 M9} : {}}]
set missing [lmap layer $need_supply {expr {[dict exists $supply_layers $layer] ? [continue] : $layer}}]
set stray [expr {$level eq "slice" ? [lmap layer {M6 M7 M8 M9} {expr {[dict exists $supply_layers $layer] ? $layer : [continue]}}] : {}}]
report layers [expr {$setting == $top_level && ![llength $high] && ![llength $missing] && ![llength $stray]}] \
  "signals up to $top_signal_layer (flow setting level $setting), [llength $high] signal shapes above it,\
 supplies on [join [lsort [dict keys $supply_layers]] {/}]"

if {$failures} {
  puts "check_floorplan: $level failed $failures checks"
  exit 1
}
puts "check_floorplan: $level passed"
