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
  lassign [$pin getAvgXY] found x y
  dict set pin_points $index [list [um $x] [um $y]]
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
  # Step east past a tree buffer that already holds these sites
  foreach span [dict get $row_cells $key] {
    lassign $span left right other
    if {[lsearch $buffers $other] >= 0 && $left < $x + $width - 1e-6 && $right > $x + 1e-6} {
      set x [snap [expr {$right + $::site_width}]]
    }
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
proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list [um $x] [um $y]]
}

# Tracks
# Every tree net gets its own M7 track, so no two nets share a track even
# where their heights overlap. A north net and its south twin take tracks at
# the same distance from the centre line, so their jogs are equal. Tracks are
# two steps apart, because a folded wire comes back on the next step. The
# trunk takes the half slots next to the centre line, in turn, since no
# branch runs below the root there.
proc track {slot} {
  global track_step x_centre
  return [expr {$x_centre + $slot * 2 * $track_step}]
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
  set path [list [list M1 {*}$start] [list M6 {*}$start] [list M6 $track [lindex $start 1]]]
  if {$extra > 0} {
    # Lengthen by running past the sink's height and back
    set turn [expr {[lindex $end 1] + ([lindex $end 1] >= [lindex $start 1] ? 1 : -1) * $extra / 2.0}]
    lappend path [list M7 $track [lindex $start 1]] [list M7 $track $turn] \
      [list M6 $track $turn] [list M6 [expr {$track + $::track_step}] $turn] \
      [list M7 [expr {$track + $::track_step}] $turn] [list M7 [expr {$track + $::track_step}] [lindex $end 1]]
    set track [expr {$track + $::track_step}]
  } else {
    lappend path [list M7 $track [lindex $start 1]] [list M7 $track [lindex $end 1]]
  }
  lappend path [list M6 $track [lindex $end 1]] [list M6 {*}$end] [list [pin_layer $sink] {*}$end]
  add_path $net $driver $sink $path
}
proc folded {net driver sink track length} {
  # A hairpin on two tracks whose M6 and M7 length is the given length
  set start [pin_point $driver]
  set end [pin_point $sink]
  set return_track [expr {$track + $::track_step}]
  set across [expr {abs($track - [lindex $start 0]) + $::track_step + abs([lindex $end 0] - $return_track)}]
  set rise [expr {($length - $across + [lindex $start 1] + [lindex $end 1]) / 2.0}]
  set turn [expr {max($rise, max([lindex $start 1], [lindex $end 1]) + 1.0)}]
  set path [list [list M1 {*}$start] [list M6 {*}$start] [list M6 $track [lindex $start 1]] \
    [list M7 $track [lindex $start 1]] [list M7 $track $turn] [list M6 $track $turn] \
    [list M6 $return_track $turn] [list M7 $return_track $turn] [list M7 $return_track [lindex $end 1]] \
    [list M6 $return_track [lindex $end 1]] [list M6 {*}$end] [list M1 {*}$end]]
  add_path $net $driver $sink $path
}
proc input_of {inst} {
  return [$inst findITerm A]
}
proc output_of {inst} {
  return [$inst findITerm Y]
}

set port_point [list $port_x $port_y]
set first_trunk [$block findInst htree_trunk0]
add_path $clock_net $clock_port [input_of $first_trunk] [list \
  [list M5 {*}$port_point] [list M6 {*}$port_point] [list M7 {*}$port_point] \
  [list M7 $port_x [lindex [pin_point [input_of $first_trunk]] 1]] \
  [list M6 $port_x [lindex [pin_point [input_of $first_trunk]] 1]] \
  [list M6 {*}[pin_point [input_of $first_trunk]]] [list M1 {*}[pin_point [input_of $first_trunk]]]]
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
  # Stubs from the pair's point on the centre line, west and east on M6
  set start [pin_point [output_of $pair_buffer]]
  set latitude [lindex $latitudes $pair]
  set junction [add_path [dict get $pair_nets $pair] [output_of $pair_buffer] "" [list \
    [list M1 {*}$start] [list M6 {*}$start] [list M6 $x_centre [lindex $start 1]] \
    [list M7 $x_centre [lindex $start 1]] [list M7 $x_centre $latitude] [list M6 $x_centre $latitude]]]
  foreach index [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
    set pin [dict get $slice_pins $index]
    add_branch [dict get $pair_nets $pair] $junction $pin [list \
      [list M6 $x_centre $latitude] [list M6 {*}[pin_point $pin]] [list M4 {*}[pin_point $pin]]]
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
  return [expr {$spine - $slice_mean}]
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
  puts [format "htree: spine stub %.1f um, spine tap %+.1f ps from the slice taps at slow" $last_stub $last_offset]
  if {$last_stub == $longest_stub && $last_offset < 0} {
    puts [format "htree: the spine tap cannot be matched within a stub of %.1f um; check the slice clk pin load" $longest_stub]
    break
  }
}
set stub $last_stub
set offset [spine_offset $stub]
puts [format "htree: spine stub %.1f um against %.1f um for the slices, spine tap %+.1f ps from the slice mean at slow" \
  $stub $stub_length $offset]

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
