# hj_gather ECO on the routed database: slew, setup and hold repair on the
# extracted parasitics, with only the changed nets routed again
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/held_nets.tcl
source [file dirname [info script]]/column.tcl
read_top_corners
read_db $::env(IN_ODB)
read_guides $::env(IN_GUIDES)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $setrc_file
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M7 -clock M2-M7
set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

# Extracted parasitics
# Every wire but the H-tree's is routed again below, so extraction may
# rewrite them here.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco_before.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/eco_before.spef
}
report_corners "eco, before"

# The H-tree and its buffers stay exactly as the H-tree script drew them.
# Its nets are held as special wiring through both routers, as in the
# stages before.
foreach net [tree_nets] {
  set_dont_touch [get_nets [$net getName]]
  foreach iterm [$net getITerms] {
    set_dont_touch [get_cells [[$iterm getInst] getName]]
  }
}

# Port nets keep their buffers and wires. A hold buffer that the repair put
# on a read-data port net was legalized away from the port's own buffer at
# the column edge, the port net grew from 13.8 to 80.7 fF, and setup at
# m1_axi_rdata[158] went to -279.4 ps (run top_eco_trial).
set port_nets 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set_dont_touch [get_nets [$net getName]]
  incr port_nets
}
puts "eco: $port_nets port nets held"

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
hold_tree_nets
remove_fillers
global_route -start_incremental

# Repair
# Hold is repaired in both modes, so scan_en is free for it, as in the
# stages before. The margin is the tree stage's.
repair_design -slew_margin 10 -cap_margin 10
# Sign-off read the output path from the core reset 1.5 ps worse than the
# flow's routed timing (run top_rebuild_7), so setup is repaired 5 ps over
repair_timing -setup -repair_tns 100 -setup_margin 5
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 10
set_case_analysis 0 [get_ports scan_en]

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed_before $name] && [dict get $placed_before $name] eq [$inst getMaster]} {
    $inst setPlacementStatus LOCKED
  }
}
pull_into_column
adopt_new_cells
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

set changed_nets {}
dict for {name pins} [net_signatures $block] {
  if {![dict exists $signatures_before $name] || [dict get $signatures_before $name] ne $pins} {
    dict set changed_nets $name [$block findNet $name]
  }
}
puts "eco: [dict size $changed_nets] nets changed by the repair"
dict for {name net} $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt

# Every net but the H-tree's is routed again on its guides, the changed
# nets on their new ones, as in the slice's ECO. The tree nets stay held
# as in the route stage.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
detailed_route -output_drc $report_dir/eco_drc.rpt -drc_report_iter_step 1 \
  -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
release_tree_nets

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

set fill_cells {}
foreach flavour $vt_flavours {
  set suffix [dict get $vt_suffix $flavour]
  lappend fill_cells FILLER_ASAP7_75t_$suffix FILLERxp5_ASAP7_75t_$suffix
}
filler_placement $fill_cells
global_connect
check_placement -verbose
report_design_area
report_vt_share

write_db $::env(OUT_ODB)
write_def [file rootname $::env(OUT_ODB)].def
