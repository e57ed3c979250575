# Clock H-tree of hj_gather on M6 and M7, from the clk port to the nine taps

source [file dirname [info script]]/../top/setup.tcl
source [file dirname [info script]]/wires.tcl

read_top_views slow
read_db $::env(IN_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}
proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

# Supply shapes by layer, in um, which the tree's wires keep clear of
set supply_boxes {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer_name [[$box getTechLayer] getName]
      if {$layer_name ni {M5 M6 M7}} continue
      dict lappend supply_boxes $layer_name [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
  }
}
proc supply_clear {layer x0 y0 x1 y1 {margin 0.1}} {
  if {![dict exists $::supply_boxes $layer]} {
    return 1
  }
  set left [expr {min($x0, $x1) - $margin}]
  set right [expr {max($x0, $x1) + $margin}]
  set bottom [expr {min($y0, $y1) - $margin}]
  set top [expr {max($y0, $y1) + $margin}]
  foreach box [dict get $::supply_boxes $layer] {
    lassign $box bx0 by0 bx1 by1
    if {$bx0 < $right && $bx1 > $left && $by0 < $top && $by1 > $bottom} {
      return 0
    }
  }
  return 1
}

# Pin access
# Wires land on the tallest rectangle of a pin, at its centre. The average
# of a pin's shapes can fall off the pin, on the U-shaped output of a large
# buffer onto its internal net.
proc pin_rect {mterm} {
  set best ""
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      set height [expr {[$shape yMax] - [$shape yMin]}]
      if {$best eq "" || $height > [lindex $best 0]} {
        set best [list $height [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return [lrange $best 1 end]
}
proc pin_point {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  lassign [pin_rect [$iterm getMTerm]] x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2.0}]
  set y [expr {($y0 + $y1) / 2.0}]
  switch [$inst getOrient] {
    R0 {}
    MX { set y [expr {[$master getHeight] - $y}] }
    MY { set x [expr {[$master getWidth] - $x}] }
    R180 {
      set x [expr {[$master getWidth] - $x}]
      set y [expr {[$master getHeight] - $y}]
    }
    default { error "htree: [$inst getName] has orientation [$inst getOrient]" }
  }
  set box [$inst getBBox]
  return [list [um [expr {round([$box xMin] + $x)}]] [um [expr {round([$box yMin] + $y)}]]]
}

# Settings
# The spine branch drives one tap where a pair buffer drives two slices, so
# its last two stages are smaller cells. That keeps its delay with the
# slices' at both corners, and the tuned stub makes up the rest. Three
# trunk segments came out a little faster than four or two.
proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set tree_cell [setting HTREE_CELL BUFx16f_ASAP7_75t_SL]
set spine_quarter_cell [setting HTREE_SPINE_QUARTER_CELL BUFx10_ASAP7_75t_SL]
set spine_pair_cell [setting HTREE_SPINE_PAIR_CELL BUFx6f_ASAP7_75t_SL]
set tap_cell [setting HTREE_TAP_CELL $tree_cell]
set max_trunk_segment [setting HTREE_TRUNK_SEGMENT 150.0]
set spine_tolerance 0.5

# The spine tap leads the slice taps, because the spine's own tree spans a
# band of 400 um and the slice tree 190 um. Routed, the spine's flops came
# out 47.5 ps after the slices' on the mean (run top_rebuild_2). The lead
# takes half the tap spread of 20 ps that the specification allows.
set spine_lead [setting HTREE_SPINE_LEAD 10.0]
set track_step 0.384

# A pair branch made longer on purpose, for the test of the tap report
set unbalanced_pair [setting UNBALANCED_PAIR -1]
set unbalanced_length [setting UNBALANCED_LENGTH 0.0]

# Clock objects
set clock_net [$block findNet clk]
set clock_port [$block findBTerm clk]
if {$clock_net eq "NULL" || $clock_port eq "NULL"} {
  error "htree: no clk port or net"
}
set port_box [[lindex [$clock_port getBPins] 0] getBBox]
set port_x [um [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set port_y [um [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]

set slice_pins {}
foreach pair {0 1 2 3} {
  foreach side {0 1} {
    set index [expr {2 * $pair + $side}]
    set inst [$block findInst u_slice$index]
    if {$inst eq "NULL"} {
      error "htree: no instance u_slice$index"
    }
    set pin [$inst findITerm clk]
    if {[$pin getNet] ne $clock_net} {
      error "htree: u_slice$index/clk is not on clk"
    }
    dict set slice_pins $index $pin
  }
}
set spine_sinks {}
foreach iterm [$clock_net getITerms] {
  if {$iterm in [dict values $slice_pins]} continue
  if {![$iterm isInputSignal]} {
    error "htree: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] drives clk"
  }
  lappend spine_sinks $iterm
}
puts "htree: [dict size $slice_pins] slice clk pins and [llength $spine_sinks] spine clock sinks"

# Spine column and register band
set rows [$block getRows]
set column_left [um [tcl::mathfunc::min {*}[lmap row $rows {[$row getBBox] xMin}]]]
set column_right [um [tcl::mathfunc::max {*}[lmap row $rows {[$row getBBox] xMax}]]]
set band [$block findRegion spine_band]
if {$band eq "NULL"} {
  error "htree: no region spine_band"
}
set band_box [lindex [$band getBoundaries] 0]
set band_centre [um [expr {([$band_box yMin] + [$band_box yMax]) / 2}]]

# Tree points
# x_centre is midway between the two pins of a pair, which is also the
# middle of the spine column. Every node height comes from the pin heights.
set pin_points {}
dict for {index pin} $slice_pins {
  dict set pin_points $index [pin_point $pin]
}
set latitudes {}
foreach pair {0 1 2 3} {
  lassign [dict get $pin_points [expr {2 * $pair}]] west_x west_y
  lassign [dict get $pin_points [expr {2 * $pair + 1}]] east_x east_y
  if {abs($west_y - $east_y) > 0.01} {
    error "htree: the clk pins of pair $pair are not level ($west_y, $east_y)"
  }
  lappend latitudes $west_y
}
lassign [dict get $pin_points 0] west_x
lassign [dict get $pin_points 1] east_x
set x_centre [expr {($west_x + $east_x) / 2.0}]
set stub_length [expr {($east_x - $west_x) / 2.0}]
set root_y [expr {([lindex $latitudes 0] + [lindex $latitudes 3]) / 2.0}]
set quarter_y [list [expr {([lindex $latitudes 0] + [lindex $latitudes 1]) / 2.0}] \
  [expr {([lindex $latitudes 2] + [lindex $latitudes 3]) / 2.0}]]
set half_length [expr {[lindex $quarter_y 0] - $root_y}]
set quarter_length [expr {[lindex $latitudes 0] - [lindex $quarter_y 0]}]
puts [format "htree: centre x %.3f, root y %.3f, stub %.3f, root to quarter %.3f, quarter to pair %.3f um" \
  $x_centre $root_y $stub_length $half_length $quarter_length]

# Buffers
# Each buffer is put on the sites nearest its point and fixed there. Cells
# that stood on those sites move to the nearest free sites within their own
# region, which keeps the tree's lengths exact without a legalization of the
# whole top (about five minutes).
set buffers {}
set site_width [um [[[lindex $rows 0] getSite] getWidth]]
set row_height [um [[[lindex $rows 0] getSite] getHeight]]
set row_by_y {}
foreach row $rows {
  dict set row_by_y [format %.3f [um [[$row getBBox] yMin]]] $row
}
set row_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend row_cells [format %.3f [um [$box yMin]]] [list [um [$box xMin]] [um [$box xMax]] $inst]
}

proc snap {x} {
  global column_left site_width
  return [expr {$column_left + round(($x - $column_left) / $site_width) * $site_width}]
}
proc free_x {row_y x width} {
  global row_cells column_left column_right site_width
  set taken [expr {[dict exists $row_cells $row_y] ? [dict get $row_cells $row_y] : {}}]
  for {set step 0} {$step < 800} {incr step} {
    foreach candidate [list [expr {$x + $step * $site_width}] [expr {$x - $step * $site_width}]] {
      set candidate [snap $candidate]
      if {$candidate < $column_left - 1e-6 || $candidate + $width > $column_right + 1e-6} continue
      set clear 1
      foreach span $taken {
        if {[lindex $span 0] < $candidate + $width - 1e-6 && [lindex $span 1] > $candidate + 1e-6} {
          set clear 0
          break
        }
      }
      if {$clear} {
        return $candidate
      }
    }
  }
  return ""
}
proc region_rows {inst} {
  # Lowest and highest row height that the cell may move to
  global block
  set group [$inst getGroup]
  if {$group eq "NULL" || [$group getRegion] eq "NULL"} {
    return {-1e9 1e9}
  }
  set box [lindex [[$group getRegion] getBoundaries] 0]
  return [list [um [$box yMin]] [um [$box yMax]]]
}
proc move_aside {inst} {
  global row_cells row_by_y row_height
  set box [$inst getBBox]
  set x [um [$box xMin]]
  set y [um [$box yMin]]
  set width [expr {[um [$box xMax]] - $x}]
  lassign [region_rows $inst] low high
  for {set distance 1} {$distance < 200} {incr distance} {
    foreach row_y [list [expr {$y + $distance * $row_height}] [expr {$y - $distance * $row_height}]] {
      set key [format %.3f $row_y]
      if {![dict exists $row_by_y $key] || $row_y < $low || $row_y + $row_height > $high} continue
      set free [free_x $key $x $width]
      if {$free eq "" || abs($free - $x) > 10.0} continue
      set row [dict get $row_by_y $key]
      $inst setOrient [$row getOrient]
      $inst setLocation [dbu $free] [[$row getBBox] yMin]
      dict lappend row_cells $key [list $free [expr {$free + $width}] $inst]
      return [expr {abs($free - $x) + $distance * $row_height}]
    }
  }
  error "htree: no room to move [$inst getName] aside"
}
set moved 0
set moved_distance 0.0
proc place_buffer {name x y {cell ""}} {
  global block buffers row_cells row_by_y row_height moved moved_distance tree_cell
  set buffer_master [[ord::get_db] findMaster [expr {$cell eq "" ? $tree_cell : $cell}]]
  set width [um [$buffer_master getWidth]]
  set x [snap [expr {$x - $width / 2.0}]]
  set key [format %.3f [expr {$row_height * floor($y / $row_height)}]]
  if {![dict exists $row_by_y $key]} {
    error "htree: no row at $y for $name"
  }
  set row [dict get $row_by_y $key]
  # Step east past a tree buffer that already holds these sites, and past
  # sites where a pin would stand under an M5 strap, because each pin rises
  # on M5 to its M6 jog
  set pin_offsets [lmap pin {A Y} {
    lassign [pin_rect [$buffer_master findMTerm $pin]] x0 y0 x1 y1
    um [expr {($x0 + $x1) / 2.0}]
  }]
  for {set step 0} {$step < 100} {incr step} {
    set moved_east 0
    foreach span [dict get $row_cells $key] {
      lassign $span left right other
      if {[lsearch $buffers $other] >= 0 && $left < $x + $width - 1e-6 && $right > $x + 1e-6} {
        set x [snap [expr {$right + $::site_width}]]
        set moved_east 1
      }
    }
    foreach offset $pin_offsets {
      set pin_x [expr {$x + $offset}]
      if {![supply_clear M5 $pin_x [expr {$y - 3.0}] $pin_x [expr {$y + 3.0}] 0.15]} {
        set x [snap [expr {$x + $::site_width}]]
        set moved_east 1
        break
      }
    }
    if {!$moved_east} break
  }
  set kept {}
  foreach span [dict get $row_cells $key] {
    lassign $span left right other
    if {$left < $x + $width - 1e-6 && $right > $x + 1e-6} {
      if {[$other getPlacementStatus] in {FIRM LOCKED COVER}} {
        error "htree: $name would cover the fixed cell [$other getName]"
      }
      lappend displaced $other
    } else {
      lappend kept $span
    }
  }
  dict set row_cells $key $kept
  set inst [odb::dbInst_create $block $buffer_master $name]
  $inst setOrient [$row getOrient]
  $inst setLocation [dbu $x] [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
  dict lappend row_cells $key [list $x [expr {$x + $width}] $inst]
  if {[info exists displaced]} {
    foreach other $displaced {
      set moved_distance [expr {$moved_distance + [move_aside $other]}]
      incr moved
    }
  }
  lappend buffers $inst
  return $inst
}

# Tracks
# Every tree net gets its own M7 track, so no two nets share a track even
# where their heights overlap. A north net and its south twin take tracks at
# the same distance from the centre line, so their jogs are equal. Tracks are
# two steps apart, because a folded wire comes back on the next step. The
# trunk takes the half slots next to the centre line, in turn, since no
# branch runs below the root there.
#
# A track and its return track keep clear of the M7 straps. The whole
# slots are laid out from the centre line outwards, each at least two steps
# beyond the last, so a slot pushed past a strap pushes the outer ones along.
set track_x {}
set die_top [um [[$block getDieArea] yMax]]
proc clear_track {x side} {
  while {![supply_clear M7 $x 0 [expr {$x + $::track_step}] $::die_top]} {
    set x [expr {$x + $side * $::track_step / 2.0}]
  }
  return $x
}
foreach side {1 -1} {
  dict set track_x [expr {$side * 0.5}] [clear_track [expr {$x_centre + $side * $track_step}] $side]
  set last ""
  foreach slot {1 2 3 4 5 6 7 8} {
    set x [expr {$x_centre + $side * $slot * 2 * $track_step}]
    if {$last ne "" && $side * ($x - $last) < 2 * $track_step} {
      set x [expr {$last + $side * 2 * $track_step}]
    }
    set x [clear_track $x $side]
    dict set track_x [expr {$side * $slot}] $x
    set last $x
  }
}
proc track {slot} {
  return [dict get $::track_x [expr {$slot}]]
}
puts "htree: M7 tracks at [join [lmap slot [lsort -real [dict keys $track_x]] {format %.3f [dict get $track_x $slot]}] {, }] um"


# M6 jogs
# Each pin rises on M5 to an M6 jog at a height of its own, so that the jogs
# into and out of buffers in one row never meet. A jog keeps clear of the
# M6 straps and at least three M6 pitches from every other tree jog that
# overlaps it.
set m6_segments {}
proc jog_height {x0 x1 preferred {direction 1}} {
  global m6_segments
  set left [expr {min($x0, $x1)}]
  set right [expr {max($x0, $x1)}]
  for {set k 0} {$k < 200} {incr k} {
    foreach sign [list $direction [expr {-$direction}]] {
      set y [expr {$preferred + $sign * $k * 0.064}]
      if {![supply_clear M6 $left $y $right $y 0.12]} continue
      set free 1
      foreach segment $m6_segments {
        lassign $segment sy sx0 sx1
        if {abs($sy - $y) < 0.192 && $sx0 < $right + 0.2 && $sx1 > $left - 0.2} {
          set free 0
          break
        }
      }
      if {$free} {
        lappend m6_segments [list $y $left $right]
        return $y
      }
    }
  }
  error "htree: no M6 jog height near $preferred for $left to $right"
}
proc reserve_m6 {x0 x1 y} {
  lappend ::m6_segments [list $y [expr {min($x0, $x1)}] [expr {max($x0, $x1)}]]
}

# Nets
set tree_nets [list $clock_net]
$clock_net setSigType CLOCK
proc tree_net {name} {
  global block tree_nets
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  lappend tree_nets $net
  return $net
}
proc connect {net inst pin} {
  [$inst findITerm $pin] connect $net
}

# Trunk
set trunk_length [expr {$root_y - $port_y}]
set trunk_segments [expr {int(ceil($trunk_length / $max_trunk_segment))}]
set trunk_step [expr {$trunk_length / $trunk_segments}]
set driver_net $clock_net
for {set k 0} {$k < $trunk_segments} {incr k} {
  set y [expr {$port_y + 1.0 + $k * $trunk_step}]
  set inst [place_buffer htree_trunk$k $x_centre $y]
  connect $driver_net $inst A
  set driver_net [tree_net htree_trunk${k}_net]
  connect $driver_net $inst Y
}
set root [place_buffer htree_root $x_centre $root_y]
connect $driver_net $root A
set root_net [tree_net htree_root_net]
connect $root_net $root Y

# Branches to the pairs
# Half branches, quarters and pair buffers, north (0) then south (1)
set pair_nets {}
foreach half {0 1} name {north south} {
  set sign [expr {$half == 0 ? 1 : -1}]
  set half_y [expr {$root_y + $sign * $half_length / 2.0}]
  set half_buffer [place_buffer htree_half_$name $x_centre $half_y]
  connect $root_net $half_buffer A
  set half_net [tree_net htree_half_${name}_net]
  connect $half_net $half_buffer Y
  set quarter_buffer [place_buffer htree_quarter_$name $x_centre [lindex $quarter_y $half]]
  connect $half_net $quarter_buffer A
  set quarter_net [tree_net htree_quarter_${name}_net]
  connect $quarter_net $quarter_buffer Y
  foreach pair [expr {$half == 0 ? {0 1} : {2 3}}] {
    # The inner pairs share their height with a half branch buffer, so their
    # buffers stand beside it, east in the north and west in the south.
    set pair_x [expr {$pair in {1 2} ? $x_centre + $sign * 1.35 : $x_centre}]
    set pair_buffer [place_buffer htree_pair$pair $pair_x [lindex $latitudes $pair]]
    connect $quarter_net $pair_buffer A
    set pair_net [tree_net htree_pair${pair}_net]
    connect $pair_net $pair_buffer Y
    foreach index [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
      set pin [dict get $slice_pins $index]
      $pin disconnect
      $pin connect $pair_net
    }
    dict set pair_nets $pair $pair_net
  }
}

# Spine branch
# Three stages as on a slice branch, on folded wires of the same lengths,
# then the tap buffer, whose output carries every spine clock sink.
set spine_first [place_buffer htree_spine_half $x_centre [expr {$band_centre - 6.0}]]
connect $root_net $spine_first A
set spine_half_net [tree_net htree_spine_half_net]
connect $spine_half_net $spine_first Y
set spine_second [place_buffer htree_spine_quarter $x_centre [expr {$band_centre - 4.0}] $spine_quarter_cell]
connect $spine_half_net $spine_second A
set spine_quarter_net [tree_net htree_spine_quarter_net]
connect $spine_quarter_net $spine_second Y
set spine_third [place_buffer htree_spine_pair $x_centre [expr {$band_centre - 2.0}] $spine_pair_cell]
connect $spine_quarter_net $spine_third A
set spine_pair_net [tree_net htree_spine_pair_net]
connect $spine_pair_net $spine_third Y
set spine_tap [place_buffer htree_spine_tap $x_centre $band_centre $tap_cell]
connect $spine_pair_net $spine_tap A
set spine_clock_net [odb::dbNet_create $block clk_spine]
$spine_clock_net setSigType CLOCK
connect $spine_clock_net $spine_tap Y
foreach iterm $spine_sinks {
  $iterm disconnect
  $iterm connect $spine_clock_net
}

# Regions
# Each buffer joins the fenced region at its height, as the placement flow
# does for its own buffers.
foreach inst $buffers {
  set group ""
  lassign [$inst getLocation] x y
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$y >= [$box yMin] && $y < [$box yMax]} {
        set group [lindex [$region getGroups] 0]
      }
    }
  }
  if {$group ne ""} {
    $group addInst $inst
  }
}
puts [format "htree: %d cells moved aside for the tree buffers, %.1f um in all" $moved $moved_distance]
check_placement

# Wires
# Spaced wires on M6 and M7. Each net is a set of paths from its driver pin
# (or from a junction of an earlier path) to a sink pin.
set ndr [create_clock_rule $block]
foreach net $tree_nets {
  $net setNonDefaultRule $ndr
}

proc straight {net driver sink track {extra 0.0}} {
  set start [pin_point $driver]
  set end [pin_point $sink]
  lassign $start sx sy
  lassign $end ex ey
  set start_jog [jog_height $sx $track [expr {$sy - 0.384}] -1]
  set path [list [list M5 $sx $sy] [list M5 $sx $start_jog] [list M6 $sx $start_jog] \
    [list M6 $track $start_jog] [list M7 $track $start_jog]]
  if {$extra > 0} {
    # Lengthen by running past the sink's height and back
    set return_track [expr {$track + $::track_step}]
    set turn [jog_height $track $return_track [expr {$ey + ($ey >= $sy ? 1 : -1) * $extra / 2.0}]]
    lappend path [list M7 $track $turn] [list M6 $track $turn] [list M6 $return_track $turn] \
      [list M7 $return_track $turn]
    set track $return_track
  }
  set end_jog [jog_height $track $ex [expr {$ey + 0.384}]]
  lappend path [list M7 $track $end_jog] [list M6 $track $end_jog] [list M6 $ex $end_jog] \
    [list M5 $ex $end_jog] [list M5 $ex $ey] [list M1 $ex $ey]
  add_branch $net [riser $net $driver $sx $sy] $sink $path
}
proc folded {net driver sink track length} {
  # A hairpin on two tracks whose M6 and M7 length is the given length
  lassign [pin_point $driver] sx sy
  lassign [pin_point $sink] ex ey
  set return_track [expr {$track + $::track_step}]
  set start_jog [jog_height $sx $track [expr {$sy - 0.384}] -1]
  set end_jog [jog_height $return_track $ex [expr {$ey + 0.384}]]
  set across [expr {abs($track - $sx) + $::track_step + abs($ex - $return_track)}]
  set rise [expr {($length - $across + $start_jog + $end_jog) / 2.0}]
  set turn [jog_height $track $return_track [expr {max($rise, max($start_jog, $end_jog) + 1.0)}]]
  set path [list [list M5 $sx $sy] [list M5 $sx $start_jog] [list M6 $sx $start_jog] \
    [list M6 $track $start_jog] [list M7 $track $start_jog] [list M7 $track $turn] [list M6 $track $turn] \
    [list M6 $return_track $turn] [list M7 $return_track $turn] [list M7 $return_track $end_jog] \
    [list M6 $return_track $end_jog] [list M6 $ex $end_jog] [list M5 $ex $end_jog] [list M5 $ex $ey] \
    [list M1 $ex $ey]]
  add_branch $net [riser $net $driver $sx $sy] $sink $path
}
proc input_of {inst} {
  return [$inst findITerm A]
}
proc output_of {inst} {
  return [$inst findITerm Y]
}

# The pair stubs are reserved first, since their heights are fixed by the
# slice pins
foreach pair {0 1 2 3} {
  lassign [dict get $pin_points [expr {2 * $pair}]] west_x latitude
  lassign [dict get $pin_points [expr {2 * $pair + 1}]] east_x
  if {![supply_clear M6 $west_x $latitude $east_x $latitude 0.12]} {
    error "htree: the stubs of pair $pair at [format %.3f $latitude] um would cross an M6 strap"
  }
  reserve_m6 $west_x $east_x $latitude
}

set port_point [list $port_x $port_y]
set first_trunk [$block findInst htree_trunk0]
lassign [pin_point [input_of $first_trunk]] trunk_x trunk_y
set trunk_jog [jog_height $port_x $trunk_x [expr {$trunk_y + 0.384}]]
add_path $clock_net $clock_port [input_of $first_trunk] [list \
  [list M5 {*}$port_point] [list M7 {*}$port_point] [list M7 $port_x $trunk_jog] [list M6 $port_x $trunk_jog] [list M6 $trunk_x $trunk_jog] \
  [list M5 $trunk_x $trunk_jog] [list M5 $trunk_x $trunk_y] [list M1 $trunk_x $trunk_y]]
for {set k 0} {$k < $trunk_segments} {incr k} {
  set driver [$block findInst htree_trunk$k]
  set sink [expr {$k + 1 < $trunk_segments ? [$block findInst htree_trunk[expr {$k + 1}]] : $root}]
  straight [[output_of $driver] getNet] [output_of $driver] [input_of $sink] [track [expr {$k % 2 ? 0.5 : -0.5}]]
}
foreach name {north south} side {1 -1} {
  set half_buffer [$block findInst htree_half_$name]
  set quarter_buffer [$block findInst htree_quarter_$name]
  straight $root_net [output_of $root] [input_of $half_buffer] [track $side]
  straight [[output_of $half_buffer] getNet] [output_of $half_buffer] [input_of $quarter_buffer] [track [expr {2 * $side}]]
}
foreach pair {0 1 2 3} {
  set quarter_buffer [$block findInst htree_quarter_[expr {$pair < 2 ? "north" : "south"}]]
  set pair_buffer [$block findInst htree_pair$pair]
  set extra [expr {$pair == $unbalanced_pair ? $unbalanced_length : 0.0}]
  set slot [dict get {0 3 1 4 2 -4 3 -3} $pair]
  straight [[output_of $quarter_buffer] getNet] [output_of $quarter_buffer] [input_of $pair_buffer] \
    [track $slot] $extra
  # Stubs from the pair's point on the centre line, west and east on M6.
  # Each drops to M4 in the channel and enters its slice pin on M4, because
  # the slice keeps M5 to itself up to its edge.
  lassign [pin_point [output_of $pair_buffer]] sx sy
  set latitude [lindex $latitudes $pair]
  set start_jog [jog_height $sx $x_centre [expr {$sy + ($latitude >= $sy ? 0.384 : -0.384)}] \
    [expr {$latitude >= $sy ? 1 : -1}]]
  set junction [add_path [dict get $pair_nets $pair] [output_of $pair_buffer] "" [list \
    [list M1 $sx $sy] [list M5 $sx $sy] [list M5 $sx $start_jog] [list M6 $sx $start_jog] \
    [list M6 $x_centre $start_jog] [list M7 $x_centre $start_jog] [list M7 $x_centre $latitude] \
    [list M6 $x_centre $latitude]]]
  foreach index [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
    set pin [dict get $slice_pins $index]
    lassign [pin_point $pin] pin_x pin_y
    set slice_box [[$pin getInst] getBBox]
    if {$pin_x < $x_centre} {
      set drop_x [expr {[um [$slice_box xMax]] + 1.0}]
      set step 0.048
    } else {
      set drop_x [expr {[um [$slice_box xMin]] - 1.0}]
      set step -0.048
    }
    while {![supply_clear M5 $drop_x [expr {$pin_y - 1.0}] $drop_x [expr {$pin_y + 1.0}] 0.15]} {
      set drop_x [expr {$drop_x + $step}]
    }
    add_branch [dict get $pair_nets $pair] $junction $pin [list \
      [list M6 $x_centre $latitude] [list M6 $drop_x $latitude] [list M4 $drop_x $latitude] \
      [list M4 $pin_x $pin_y]]
  }
}

# Spine branch wires. The last stub is the one that is tuned.
folded $root_net [output_of $root] [input_of $spine_first] [track 5] [expr {$half_length / 2.0}]
folded $spine_half_net [output_of $spine_first] [input_of $spine_second] [track 6] [expr {$half_length / 2.0}]
folded $spine_quarter_net [output_of $spine_second] [input_of $spine_third] [track 7] $quarter_length
set spine_stub_track [track 8]

# Measure and tune
source $setrc_file
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
unset_timing_derate
set spef_file $::env(OUT_SPEF)
proc spine_offset {stub} {
  global spine_pair_net spine_third spine_tap spine_stub_track spef_file tree_nets
  clear_net_paths $spine_pair_net
  folded $spine_pair_net [output_of $spine_third] [input_of $spine_tap] $spine_stub_track $stub
  write_tree_spef $spef_file $tree_nets
  read_spef $spef_file
  set slice_mean [mean_arrival [lmap index {0 1 2 3 4 5 6 7} {get_pins u_slice$index/clk}]]
  set spine [mean_arrival [list [get_pins htree_spine_tap/A]]]
  return [expr {$spine - $slice_mean + $::spine_lead}]
}
# Secant steps on the stub length, from the slice stub length up. A stub
# longer than the quarter branch would mean that the slice taps carry a far
# larger load than the tree was built for, so the search stops there.
set longest_stub [expr {2 * $quarter_length}]
set stub $stub_length
set offset [spine_offset $stub]
set last_stub [expr {$stub + 40.0}]
set last_offset [spine_offset $last_stub]
for {set round 0} {$round < 6 && abs($last_offset) > $spine_tolerance} {incr round} {
  set slope [expr {($last_offset - $offset) / ($last_stub - $stub)}]
  lassign [list $last_stub $last_offset] stub offset
  set last_stub [expr {min($longest_stub, max($stub_length, $stub - $offset / $slope))}]
  set last_offset [spine_offset $last_stub]
  puts [format "htree: spine stub %.1f um, spine tap %+.1f ps from its lead on the slice taps at slow" $last_stub $last_offset]
  if {$last_stub == $longest_stub && $last_offset < 0} {
    puts [format "htree: the spine tap cannot be matched within a stub of %.1f um; check the slice clk pin load" $longest_stub]
    break
  }
}
set stub $last_stub
set offset [spine_offset $stub]
puts [format "htree: spine stub %.1f um against %.1f um for the slices, spine tap %+.1f ps from its lead of %.1f ps on the slice mean at slow" \
  $stub $stub_length $offset $spine_lead]

# Summary
foreach net $tree_nets {
  set sinks [llength [lsearch -all -inline [lmap iterm [$net getITerms] {$iterm isInputSignal}] 1]]
  puts [format "htree: %-26s %7.1f um on M6 and M7, %d sinks" [$net getName] [net_length $net] $sinks]
}
puts "htree: [llength $buffers] buffers ([lsort -unique [lmap inst $buffers {[$inst getMaster] getName}]])"
puts "htree: clk_spine carries [llength [$spine_clock_net getITerms]] pins, left for the spine's own tree"
report_vt_share

# Keep repair off the tree
# The buffers get their supply pins first, because global_connect passes
# do-not-touch cells by and the routed top had them on no supply net.
write_wires $tree_nets
global_connect
foreach inst $buffers {
  $inst setDoNotTouch 1
}
foreach net $tree_nets {
  $net setDoNotTouch 1
}
write_db $::env(OUT_ODB)
source [file dirname [info script]]/picture.tcl
