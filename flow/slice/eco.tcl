# Slice ECO on the routed database: hold and setup repair on extracted parasitics

source [file dirname [info script]]/../common/openroad.tcl
source [file dirname [info script]]/../common/cut_guard.tcl

read_views {slow fast}
read_db $build_dir/route.odb
read_guides $build_dir/grt.guide
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $setrc_file
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M5 -clock M2-M5
set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

# Extracted parasitics
# Every wire is routed again below, so extraction may rewrite them here.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco_before.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/eco_before.spef
}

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
report_corners "eco, before"

# Connections of every signal net, to find the nets the repair touches
proc net_signatures {block} {
  set signatures {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set box [$inst getBBox]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$box xMin] [$box yMin] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# Only the new and resized cells may move
set placed_before {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set placed_before [$inst getName] [$inst getMaster]
  }
}
set signatures_before [net_signatures $block]
remove_fillers
global_route -start_incremental

# Repair
# The shift paths and the enable are repaired too, so scan_en is free here
# as in the clock-tree stage. Slew comes first, because sign-off found a few
# nets just over the limit once extracted (346.7 ps against 320). Setup is
# repaired to 10 ps, the gap between this extraction and sign-off's slack
# on the routed slice (-0.4 against -8.7 ps, run slice_closure).
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -repair_tns 100 -setup_margin 10
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 5 -max_buffer_percent 10
set_case_analysis 0 [get_ports scan_en]

# Clock leaves that the balance slowed
# The balance after global route steps early leaves to LVT or RVT, which
# also slows their output edge. After the route of run slice_v1_corner, six
# flops below an RVT leaf saw 60.8 ps of clock slew at TT against the
# limit of 60 ps, and 65.7 ps at SS here. A leaf whose flops see more than
# 55 ps at the slow corner goes back to SLVT, which keeps its footprint.
set restored {}
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] <= 55.0} continue
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  set cell [get_cells -of_objects $driver]
  if {[regexp {^(.*_ASAP7_75t_)(L|R)$} [get_property $cell ref_name] -> base]} {
    dict set restored [get_full_name $cell] ${base}SL
  }
}
dict for {name master} $restored {
  replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
}
puts "eco: [dict size $restored] slowed clock leaves back to SLVT: [dict keys $restored]"

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed_before $name] && [dict get $placed_before $name] eq [$inst getMaster]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# A net is routed again when any of its pins is new, resized, moved or
# swapped. Pin swaps leave the cell as it was, so the nets are compared
# rather than the cells.
set changed_nets {}
dict for {name pins} [net_signatures $block] {
  if {![dict exists $signatures_before $name] || [dict get $signatures_before $name] ne $pins} {
    dict set changed_nets $name [$block findNet $name]
  }
}
puts "eco: [dict size $changed_nets] nets changed by the repair"

global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt

# Every net is routed again on its guides, the changed nets on their new
# ones. Routing only the changed nets laid them over the old wires (5,000
# markers, run slice_eco_incremental), and with the other nets' guides
# taken away the router's repair passes stopped on DRT-1231 at pins of nets
# that they ripped up (run slice_eco_reroute).
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set guards [guard_gate_cuts]
detailed_route -output_drc $report_dir/eco_drc.rpt -drc_report_iter_step 1 -verbose 1
remove_gate_cut_guards $guards
set markers 0
if {[file exists $report_dir/eco_drc.rpt]} {
  set channel [open $report_dir/eco_drc.rpt]
  foreach line [split [read $channel] "\n"] {
    if {[string match "violation type*" [string trim $line]]} {
      incr markers
    }
  }
  close $channel
}
puts "eco: $markers DRC markers after detailed routing"
check_antennas -report_file $report_dir/eco_antennas.txt

set fill_cells {}
foreach flavour $vt_flavours {
  set suffix [dict get $vt_suffix $flavour]
  lappend fill_cells FILLER_ASAP7_75t_$suffix FILLERxp5_ASAP7_75t_$suffix
}
filler_placement $fill_cells
global_connect
check_placement -verbose

report_design_area

# The database and DEF go out before the second extraction
write_stage eco
write_def $build_dir/eco.def

# Timing after the round, on a new extraction
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco_after.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/eco_after.spef
}
report_corners "eco, after"
