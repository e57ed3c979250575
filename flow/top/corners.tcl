# Slow and fast corners in one session, each with its own slice view

proc read_top_corners {} {
  read_views {slow fast}
  read_lef $::env(SLICE_LEF)
  read_liberty -corner slow $::env(SLICE_LIB_SLOW)
  read_liberty -corner fast $::env(SLICE_LIB_FAST)
}

# Setup and hold slack and TNS at each corner, in ps
proc report_corners {label} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "%s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $label $corner \
      [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e12 * [sta::worst_slack_scene $scene min]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
  }
}

# Cells without a group are given the fenced region at their height, as in
# placement, before every legalization
proc adopt_new_cells {} {
  set block [ord::get_db_block]
  set regions [$block getRegions]
  set adopted 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] getType] ne "CORE"} continue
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
  puts "adopt: $adopted new cells joined their region"
}

# Spine clock wire estimate (kohm/um, fF/um)
# The release top's routed extraction (run release_1_0) gives the long
# spine clock nets 22 to 24 ohm/um and 0.22 fF/um, against the M4 and M5
# average of 19.8 ohm/um and 0.181 fF/um, from vias, coupling and detours.
# The tree was balanced on the average and came out 50 to 95 ps later routed
# (run clock_routed_estimate), so the tree and repair stages estimate clock
# wires 15% and 22% higher.
set clock_wire_resistance 0.0228
set clock_wire_capacitance 0.220
