# hj_gather detailed route on M2 to M7, antenna check and fill
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/held_nets.tcl
read_views slow
read_lef $::env(SLICE_LEF)
read_db $::env(IN_ODB)
read_guides $::env(IN_GUIDES)
set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

# The H-tree nets are still held from global route, so the router routes
# around their copies. It drops their own wires, which the release draws
# again from the copies (run top_route_estimate).
hold_tree_nets
set_routing_layers -signal M2-M7 -clock M2-M7
detailed_route -output_drc $report_dir/route_drc.rpt -drc_report_iter_step 1 \
  -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
release_tree_nets

set markers 0
if {[file exists $report_dir/route_drc.rpt]} {
  set channel [open $report_dir/route_drc.rpt]
  foreach line [split [read $channel] "\n"] {
    if {[string match "violation type*" [string trim $line]]} {
      incr markers
    }
  }
  close $channel
}
puts "route: $markers DRC markers after detailed routing"

# The kit's technology LEF has no antenna rules, so this finds nothing
# unless rules are added to it
check_antennas -report_file $report_dir/route_antennas.txt

# Plain fill in every gap. Decap cells are left out, because their M1,
# placed after routing, can break spacing to the wires.
set fill_cells {}
foreach flavour $vt_flavours {
  set suffix [dict get $vt_suffix $flavour]
  lappend fill_cells FILLER_ASAP7_75t_$suffix FILLERxp5_ASAP7_75t_$suffix
}
filler_placement $fill_cells
global_connect
check_placement -verbose
report_design_area

# Database and DEF go out before extraction, which drops the router's patches
write_db $::env(OUT_ODB)
write_def [file rootname $::env(OUT_ODB)].def
