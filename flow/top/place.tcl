# hj_gather spine placement, timing driven at the slow corner, with repair
source [file dirname [info script]]/setup.tcl
read_top_views slow
read_db $::env(IN_ODB)
set block [ord::get_db_block]
tee -variable sdc_messages [list read_sdc $::env(TOP_SDC)]
source $setrc_file
set_dont_use $dont_use_cells

# Long spine wires run on M6 and M7, whose resistance is about a third of the
# platform's average signal estimate, which would buffer every wire to the
# far pairs several times over.
set_wire_rc -signal -layer M6

# Spine signals and the clock may use M1 to M7. M8 and M9 carry power only.
set_routing_layers -signal M2-M7 -clock M2-M7

# Port and repair buffers join no group, and the placers would push those
# that land in a fenced region out of it. Each one is given to the region
# at its height, since every region spans the spine column. Tie cells are
# of their own LEF class and were once left out, so the placer pushed the
# constant outputs' ties past the band's ends, 200 um from their loads (run
# top_rebuild_5).
proc adopt_new_cells {} {
  set block [ord::get_db_block]
  set regions [$block getRegions]
  set adopted 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || ![string match CORE* [[$inst getMaster] getType]]} continue
    lassign [$inst getLocation] x y
    foreach region $regions {
      foreach box [$region getBoundaries] {
        if {$y >= [$box yMin] && $y < [$box yMax]} {
          [lindex [$region getGroups] 0] addInst $inst
          incr adopted
        }
      }
    }
  }
  puts "place: $adopted new cells joined their region"
}

# Port buffers, so that every switching port has one known cell behind it
buffer_ports -inputs -outputs -buffer_cell $port_driver_cell

# Buffers of the east and west ports stand at the spine column's edge at
# their pin's height, held there through global placement. The wire to the
# pin then runs straight over the slice on M6, and the port register is
# drawn toward its buffer. Left free, the placer put them beside their
# registers, up to 200 um from the pin, and the router took the wires
# through the channels between pairs on M2, where the first detailed route
# left over 2,500 markers (run top_route_tree_wires).
#
# The north and south ports get the same, in the end row nearest their pin.
# Left free, the scan_out buffers stood up to 550 um from their south pins
# and drove the whole wire themselves (2.2 ns of slew, run top_closure).
# The constant outputs (arlen, arsize, arburst and the low araddr bits)
# have synthesis buffers on a tie net in place of port buffers, and those
# are held the same way. Those buffers belonged to the band's region, so
# once released the legalizer took them back into the band, up to 200 um
# from their pins, where a BUFx2 drove the whole wire (up to 400.8 ps of
# slew, run top_rebuild_5). They leave the region and become port buffers.
set rows [$block getRows]
set column_left [tcl::mathfunc::min {*}[lmap row $rows {[$row getBBox] xMin}]]
set column_right [tcl::mathfunc::max {*}[lmap row $rows {[$row getBBox] xMax}]]
set bottom_row [lindex [lsort -integer -index 0 [lmap row $rows {list [[$row getBBox] yMin] $row}]] 0 1]
set top_row [lindex [lsort -integer -index 0 [lmap row $rows {list [[$row getBBox] yMin] $row}]] end 1]
set edge_margin [ord::microns_to_dbu 1.0]
set next_free {}
set anchored {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} continue
  set buffer [[lindex $iterms 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} continue
  if {[$buffer getGroup] ne "NULL"} {
    [$buffer getGroup] removeInst $buffer
    $buffer swapMaster [[ord::get_db] findMaster $port_driver_cell]
  }
  set pin [$bterm getBBox]
  set width [[$buffer getMaster] getWidth]

  # North and south
  if {[$pin xMin] > $column_left && [$pin xMax] < $column_right} {
    set south [expr {[$pin yMax] < [[$bottom_row getBBox] yMax]}]
    set row [expr {$south ? $bottom_row : $top_row}]
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2 - $width / 2}]
    set x [expr {[$box xMin] + (min(max($pin_x, [$box xMin]), [$box xMax] - $width) - [$box xMin]) / $site * $site}]
    $buffer setLocation $x [$box yMin]
    $buffer setOrient [$row getOrient]
    $buffer setPlacementStatus FIRM
    lappend anchored $buffer
    continue
  }

  # East and west
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set east [expr {[$pin xMin] >= $column_right}]
  foreach row $rows {
    set box [$row getBBox]
    if {$pin_y >= [$box yMin] && $pin_y < [$box yMax] && [$box xMin] <= $column_left + $edge_margin \
        && [$box xMax] >= $column_right - $edge_margin} {
      set key "[$box yMin] $east"
      set site [[$row getSite] getWidth]
      set offset [expr {[dict exists $next_free $key] ? [dict get $next_free $key] : $edge_margin}]
      if {$east} {
        set x [expr {[$box xMax] - $offset - $width}]
        set x [expr {[$box xMin] + ($x - [$box xMin]) / $site * $site}]
      } else {
        set x [expr {[$box xMin] + ($offset + $site - 1) / $site * $site}]
      }
      dict set next_free $key [expr {$offset + $width + $site}]
      $buffer setLocation $x [$box yMin]
      $buffer setOrient [$row getOrient]
      $buffer setPlacementStatus FIRM
      lappend anchored $buffer
      break
    }
  }
}
puts "place: [llength $anchored] port buffers held at the spine column's edge and end rows"

# Tie cells
# Synthesis leaves one tie cell of each value for the whole spine, so a
# constant net crossed the column to every load. Each load gets its own.
foreach {cell port} [list $tie_low_cell L $tie_high_cell H] {
  set library [get_name [get_property [lindex [get_lib_cell $cell] 0] library]]
  repair_tie_fanout -separation 0.5 $library/$cell/$port
}

# Each tie joins its load's group. Nothing is placed yet, so a tie's own
# height says nothing about where it belongs. Taken by height, the ties of
# the reset synchronizers joined the outer pairs' regions, up to 238 um from
# their flops, and their buffered nets ended up to 345 ps over the slew limit
# on M3 (run top_rebuild_9). A tie whose load has no group, a port buffer or
# a slice pin, is moved to its load and joins the region at that height.
set tie_groups {}
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set loads {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isInputSignal]} { lappend loads $other }
      }
    }
  }
  if {[llength $loads] != 1} {
    error "place: tie [$inst getName] has [llength $loads] loads, where repair_tie_fanout leaves one"
  }
  set load [lindex $loads 0]
  set group [[$load getInst] getGroup]
  if {[$inst getGroup] ne "NULL"} {
    [$inst getGroup] removeInst $inst
  }
  if {$group ne "NULL"} {
    $group addInst $inst
    dict incr tie_groups [$group getName]
  } else {
    set box [$load getBBox]
    $inst setLocation [$box xMin] [$box yMin]
    dict incr tie_groups "load without group"
  }
}
puts "place: tie cells by their load's group: $tie_groups"
adopt_new_cells
global_connect

# Global placement
global_placement -timing_driven -skip_io -density $::env(PLACE_DENSITY) \
  -pad_left 1 -pad_right 1
foreach buffer $anchored {
  $buffer setPlacementStatus PLACED
}
source [file dirname [info script]]/scan_stitch.tcl
global_connect
write_db $build_dir/gpl.odb
estimate_parasitics -placement
report_worst_slack -max
report_tns

# Slew, capacitance and fanout, then legal rows
repair_design

# Repair drops buffers along the route of the east and west port nets, over
# the slices, where there are no rows. They are pulled onto the nearest edge
# of the spine column first, because the detailed placer searches only about
# 27 um to either side.
set pulled 0
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
  lassign [$inst getLocation] x y
  set limit [expr {$column_right - [[$inst getMaster] getWidth]}]
  if {$x < $column_left || $x > $limit} {
    $inst setLocation [expr {min(max($x, $column_left), $limit)}] $y
    incr pulled
  }
}
puts "place: $pulled cells pulled into the spine column"
adopt_new_cells
write_db $build_dir/repaired.odb
detailed_placement -max_displacement {2000 400}
estimate_parasitics -placement

# Setup only. Hold waits for the clock tree, once the port budgets follow the
# real clock arrivals.
repair_timing -setup -repair_tns 100 -setup_margin 0
adopt_new_cells
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
estimate_parasitics -placement

# Reports
set report_dir $build_dir/reports
file mkdir $report_dir
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 1 > $report_dir/place_setup.txt
report_checks -path_delay max -group_path_count 500 -endpoint_path_count 1 \
  -format end > $report_dir/place_endpoints.txt
# Failing endpoints by spine unit
tee -variable endpoints -quiet {
  report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -format end -slack_max 0
}
set units {}
foreach line [split $endpoints "\n"] {
  if {[regexp {^\s*(\S+).*\s(-[0-9.]+) \(VIOLATED\)} $line -> pin slack]} {
    set unit [lindex [split [string trimleft $pin \\] ./] 0]
    dict lappend units $unit $slack
  }
}
dict for {unit slacks} $units {
  puts [format "place: %-22s %5d failing endpoints, worst %.1f ps" $unit [llength $slacks] [tcl::mathfunc::min {*}$slacks]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.txt
report_design_area
report_vt_share

write_db $::env(OUT_ODB)
source [file dirname [info script]]/picture.tcl
