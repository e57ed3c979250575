# hj_gather floorplan: eight placed slices around the spine column, pins, rows
source [file dirname [info script]]/setup.tcl
read_top_views slow
source [file dirname [info script]]/grid.tcl

read_verilog $::env(TOP_NETLIST)
link_design hj_gather
read_sdc $::env(TOP_SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }

# Die and core
#
# The die is rounded to whole sites and rows, and the core spans its full
# width, because the mirrored slices must stay inside the core.
#
# The core stops one row short of the bottom and top edges. With rows over
# the full height, the outer rails were centred on the die edge, and pdngen
# removed the bottom VSS rail's vias as half outside the die (PDN-0195),
# which left the rail cut off. One row is 0.27 um, the period of the M2
# tracks, so the cells keep their track alignment.
foreach lib [[ord::get_db] getLibs] {
  set core_site [$lib findSite $site]
  if {$core_site ne "NULL"} break
}
set site_width [um [$core_site getWidth]]
set row_height [um [$core_site getHeight]]
set die_width [expr {round($::env(DIE_WIDTH) / $site_width) * $site_width}]
set die_height [expr {round($::env(DIE_HEIGHT) / $row_height) * $row_height}]
set channel $::env(CHANNEL)
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $row_height $die_width [expr {$die_height - $row_height}]] -site $site
source $make_tracks_file

# The detailed placer's region check needs the rows to start at the core's
# origin. With the edge rows removed from a core that filled the die, it
# failed band cells in the band's top row (DPL-0008) in every run.
set core [$block getCoreArea]
set first_row [tcl::mathfunc::min {*}[lmap row [$block getRows] {[$row getBBox] yMin}]]
if {$first_row != [$core yMin]} {
  error "floorplan: first row at [um $first_row] um, core from [um [$core yMin]] um"
}
set core_bottom [um [$core yMin]]
set core_top [um [$core yMax]]

# Slices
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "hj_slice"} {
    regexp {u_slice(\d+)$} [$inst getName] -> index
    lappend slices [list $index $inst]
  }
}
set slices [lsort -integer -index 0 $slices]
if {[llength $slices] != 8} {
  error "expected eight hj_slice instances, found [llength $slices]"
}
set slice_master [[lindex $slices 0 1] getMaster]
set slice_width [um [$slice_master getWidth]]
set slice_height [um [$slice_master getHeight]]

# Four pairs from north (0) to south (3), centred on the die. The west slice
# keeps R0 and the east slice is mirrored, so both ends of a signal face each
# other at the same height across the spine.
set stack [expr {4 * $slice_height + 3 * $channel}]
set south_edge [expr {($die_height - $stack) / 2.0}]
set spine_left [expr {$slice_width + $channel}]
set spine_right [expr {$die_width - $slice_width - $channel}]
puts [format "floorplan: slice %.3f x %.3f um, spine column %.3f to %.3f um" \
  $slice_width $slice_height $spine_left $spine_right]
if {$spine_right - $spine_left < 30.0} {
  error "spine column narrower than 30 um"
}
foreach entry $slices {
  lassign $entry index inst
  set pair [expr {$index / 2}]
  set y [expr {$south_edge + (3 - $pair) * ($slice_height + $channel)}]
  if {$index % 2 == 0} {
    place_macro -macro_name [$inst getName] -location [list 0 $y] -orientation R0
  } else {
    place_macro -macro_name [$inst getName] -location [list [expr {$die_width - $slice_width}] $y] \
      -orientation MY
  }
  $inst setPlacementStatus FIRM
  set halo [expr {round($channel * $dbu)}]
  odb::dbBox_create $inst $halo $halo $halo $halo
}

# Rows only in the spine column. Slices and their channels take the rest.
set site_dbu [$core_site getWidth]
set left [expr {int(ceil($spine_left * $dbu / $site_dbu)) * $site_dbu}]
set right [expr {int(floor($spine_right * $dbu / $site_dbu)) * $site_dbu}]
foreach row [$block getRows] {
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set name [$row getName]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $core_site $left [lindex $origin 1] $orient HORIZONTAL \
    [expr {($right - $left) / $site_dbu}] $site_dbu
}
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# Pins
#
# Top pins are spread from one end of their span at a fixed pitch of tracks,
# skipping any track that would touch a supply strap of the same layer.
proc port_bits {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
  }
  return [lsort -dictionary $names]
}

proc place_edge {names edge layer from to step blocked} {
  global die_width die_height
  set track_offset [dict get {M5 0.012 M6 0.016} $layer]
  set track_pitch [dict get {M5 0.048 M6 0.064} $layer]
  set direction [expr {$to >= $from ? 1 : -1}]
  set track [expr {round(($from - $track_offset) / $track_pitch)}]
  foreach name $names {
    while 1 {
      set position [expr {$track_offset + $track * $track_pitch}]
      if {($position - $to) * $direction > 0} {
        error "pins: edge $edge has no room for $name"
      }
      set free 1
      foreach centre $blocked {
        if {abs($position - $centre) < 0.6} { set free 0; break }
      }
      if {$free} break
      incr track $direction
    }
    switch $edge {
      west  { place_pin -pin_name $name -layer $layer -location [list 0.1 $position] -pin_size {0.2 0.032} }
      east  { place_pin -pin_name $name -layer $layer -location [list [expr {$die_width - 0.1}] $position] -pin_size {0.2 0.032} }
      north { place_pin -pin_name $name -layer $layer -location [list $position [expr {$die_height - 0.1}]] -pin_size {0.024 0.2} }
      south { place_pin -pin_name $name -layer $layer -location [list $position 0.1] -pin_size {0.024 0.2} }
    }
    incr track [expr {$step * $direction}]
  }
}

set m6_straps [strap_centres $m6_pitch $m6_offset $m6_gap 0 $die_height]
set m5_straps [strap_centres $m5_pitch $m5_offset $m5_gap 0 $die_width]

# Read ports on the west edge: port 0 beside pairs 0 and 1, port 1 beside
# pairs 2 and 3. Each starts at the mid-height end of its span, at three
# tracks a pin, because the read port registers stand in the band there and
# the output budget leaves no time for a wire out to the far pair.
foreach port {m0 m1} first_pair {0 2} {
  set bits [port_bits ${port}_axi_*]
  set top [expr {$south_edge + (4 - $first_pair) * ($slice_height + $channel) - $channel}]
  set bottom [expr {$top - 2 * $slice_height - $channel}]
  if {$port eq "m0"} {
    place_edge $bits west M6 [expr {$bottom + 1.0}] [expr {$top - 1.0}] 3 $m6_straps
  } else {
    place_edge $bits west M6 [expr {$top - 1.0}] [expr {$bottom + 1.0}] 3 $m6_straps
  }
}

# Streams on the east edge, centred on mid-height where the spine's port
# registers stand. The M6 straps take about a quarter of the edge's tracks.
set stream_bits [concat [port_bits s_axis_probe_*] [port_bits m_axis_join_*]]
set span [expr {[llength $stream_bits] * 4 * 0.064 * 1.4}]
place_edge $stream_bits east M6 [expr {($die_height + $span) / 2.0}] [expr {($die_height - $span) / 2.0 - 20.0}] 4 $m6_straps

# AHB-Lite, hclk and hresetn on the north edge, over the spine column
set ahb_bits [concat hclk hresetn [port_bits ahb_*]]
set span [expr {[llength $ahb_bits] * 4 * 0.048 * 1.2}]
place_edge $ahb_bits north M5 [expr {($die_width - $span) / 2.0}] $spine_right 4 $m5_straps

# Clock, reset and scan at the south centre, clk in the middle
set south_bits [concat [port_bits scan_in*] rst_n scan_en [port_bits scan_out*]]
set span [expr {([llength $south_bits] + 1) * 4 * 0.048 * 1.2}]
# The centre is kept for clk, which scan_in[6] shared in the routed top,
# where the router left its only three markers on the two pins (M5 short)
set clock_x [expr {$die_width / 2.0}]
place_edge $south_bits south M5 [expr {($die_width - $span) / 2.0}] $spine_right 4 [concat $m5_straps $clock_x]
place_edge clk south M5 $clock_x $spine_right 1 $m5_straps

# Scan flops, before the groups, which follow the instances
source [file dirname [info script]]/scan_swap.tcl

# Register groups
#
# The spine stands in a band around mid-height, the root of the clock tree,
# so that its own clock tree stays short. Only the release bus, which ORs
# the slices' rows pair by pair on the way to the output register, and the
# repeaters of long wires stay outside. The hclk side of the AHB-Lite slave
# keeps to the north end, next to its pins and its own short clock tree.
#
# The placers treat a region as a fence, so every cell that belongs to the
# band must be a member, not only the registers.
#
# Region edges lie on row edges, counted from the core's origin. A row that
# straddles an edge can be left with cells half outside their region.
proc on_rows {y round} {
  global core_bottom row_height
  return [expr {$core_bottom + [tcl::mathfunc::$round [expr {($y - $core_bottom) / $row_height}]] * $row_height}]
}
set band_height $::env(FLOP_BAND)
set band_bottom [on_rows [expr {($die_height - $band_height) / 2.0}] ceil]
set band_top [on_rows [expr {($die_height + $band_height) / 2.0}] floor]
set north_bottom [on_rows [expr {$die_height - $::env(HCLK_BAND)}] ceil]
set hclk_patterns $::env(HCLK_GROUPS)

proc make_region {name x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  return [odb::dbGroup_create $region $name]
}
set band_group [make_region spine_band $spine_left $band_bottom $spine_right $band_top]
set north_group [make_region spine_north $spine_left $north_bottom $spine_right $core_top]

# Release bus of the outer pairs: the gates behind the rel_ outputs of
# pairs 0 and 3 that read nothing else. They OR the two slices of the pair
# at its latitude, outside the band. Pairs 1 and 2 stand beside the band,
# and their OR, a module of its own that also takes the bus from the outer
# pair, belongs to the band like the rest of the spine.
#
# Each outer pair's gates get a region of their own in the spine column at
# the pair's latitude. Left in the top level, whose region is the whole die
# less the slices, they kept global placement from converging, and its
# revert took the band back to an iteration before it had spread (run
# top_rebuild_8).
set release_cells {}
foreach pair {0 3} {
  set release_nets {}
  set todo {}
  foreach entry $slices {
    if {[lindex $entry 0] / 2 != $pair} continue
    foreach iterm [[lindex $entry 1] getITerms] {
      if {[string match rel_* [[$iterm getMTerm] getName]] && [$iterm isOutputSignal]} {
        lappend todo [$iterm getNet]
      }
    }
  }
  while {[llength $todo]} {
    set todo [lassign $todo net]
    if {$net eq "NULL" || [dict exists $release_nets [$net getName]]} continue
    dict set release_nets [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential]} continue
      set pure 1
      foreach input [$inst getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
        if {![dict exists $release_nets [[$input getNet] getName]]} { set pure 0 }
      }
      if {!$pure || [dict exists $release_cells [$inst getName]]} continue
      dict set release_cells [$inst getName] $pair
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} { lappend todo [$output getNet] }
      }
    }
  }
}

set pair0_bottom [expr {$south_edge + 3 * ($slice_height + $channel)}]
set release_groups [dict create \
  0 [make_region release_pair0 $spine_left [expr {max([on_rows $pair0_bottom ceil], $band_top)}] \
    $spine_right [expr {min([on_rows [expr {$pair0_bottom + $slice_height}] floor], $north_bottom)}]] \
  3 [make_region release_pair3 $spine_left [expr {max([on_rows $south_edge ceil], $core_bottom)}] \
    $spine_right [expr {min([on_rows [expr {$south_edge + $slice_height}] floor], $band_bottom)}]]]

set counts {band 0 north 0 release 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} continue
  set name [$inst getName]
  if {[dict exists $release_cells $name]} {
    [dict get $release_groups [dict get $release_cells $name]] addInst $inst
    dict incr counts release
    continue
  }
  set hclk_side 0
  foreach pattern $hclk_patterns {
    if {[string match $pattern $name]} { set hclk_side 1; break }
  }
  if {$hclk_side} {
    $north_group addInst $inst
    dict incr counts north
  } else {
    $band_group addInst $inst
    dict incr counts band
  }
}
# Unnamed cells between hclk-side cells
# Synthesis names some cells of the hclk side after no module, such as the
# inverter between the two stages of each hclk synchronizer. In the band it
# stood 190 um from both flops (run top_rebuild_9). A cell whose every
# neighbour is at the north end goes there too.
set north_cells {}
foreach inst [$band_group getInsts] {
  if {[[$inst getMaster] isSequential]} continue
  set neighbours 0
  set north_only 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[llength [$net getBTerms]]} { set north_only 0 }
    foreach other [$net getITerms] {
      set group [[$other getInst] getGroup]
      if {[$other getInst] eq $inst} continue
      incr neighbours
      if {$group eq "NULL" || [$group getName] ne "spine_north"} { set north_only 0 }
    }
  }
  if {$north_only && $neighbours} { lappend north_cells $inst }
}
foreach inst $north_cells {
  $band_group removeInst $inst
  $north_group addInst $inst
}
dict incr counts band [expr {-[llength $north_cells]}]
dict incr counts north [llength $north_cells]

puts "floorplan: [dict get $counts band] cells in the mid-height band, [dict get $counts north] at the north end,\
 [dict get $counts release] on the release bus"
if {[dict get $counts north] == 0} {
  error "no cell matches the hclk groups ($hclk_patterns)"
}

write_db $::env(OUT_ODB)
