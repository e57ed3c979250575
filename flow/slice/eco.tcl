# Slice ECO on the routed database: hold and setup repair on extracted parasitics

source [file dirname [info script]]/../common/openroad.tcl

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

# Only the new and resized cells may move
set placed_before {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set placed_before [$inst getName] [$inst getMaster]
  }
}
remove_fillers
global_route -start_incremental

# Repair
# The shift paths and the enable are repaired too, so scan_en is free here
# as in the clock-tree stage. Slew comes first, because sign-off found a few
# nets just over the limit once extracted (346.7 ps against 320).
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -repair_tns 100 -setup_margin 0
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 5 -max_buffer_percent 10
set_case_analysis 0 [get_ports scan_en]

set changed_nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed_before $name] && [dict get $placed_before $name] eq [$inst getMaster]} {
    $inst setPlacementStatus LOCKED
  } elseif {[$inst getPlacementStatus] ne "FIRM"} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed_nets [$net getName] $net
      }
    }
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
puts "eco: [dict size $changed_nets] nets on new or resized cells"

# Old wires of the changed nets go, and the router takes them again
dict for {name net} $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt
detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter 1 -verbose 1
check_antennas -report_file $report_dir/eco_antennas.txt

set fill_cells {}
foreach flavour $vt_flavours {
  set suffix [dict get $vt_suffix $flavour]
  lappend fill_cells FILLER_ASAP7_75t_$suffix FILLERxp5_ASAP7_75t_$suffix
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# Timing after the round, on a new extraction
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco_after.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/eco_after.spef
}
report_corners "eco, after"
report_design_area

write_stage eco
write_def $build_dir/eco.def
