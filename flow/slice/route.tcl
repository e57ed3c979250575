# Slice detailed route on M2 to M5, antenna check and fill

source [file dirname [info script]]/../common/openroad.tcl
source [file dirname [info script]]/../common/cut_guard.tcl

read_views slow
read_db $build_dir/grt.odb
read_guides $build_dir/grt.guide
set report_dir $build_dir/reports
file mkdir $report_dir

# The router runs to its end and writes the markers of every pass beside
# the final report (route_drc.rpt-N.rpt).
set_routing_layers -signal M2-M5 -clock M2-M5
set guards [guard_gate_cuts]
detailed_route -output_drc $report_dir/route_drc.rpt -drc_report_iter_step 1 -verbose 1
remove_gate_cut_guards $guards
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

# The kit's technology LEF has no antenna rules, so this reports nothing
# unless rules are added to it.
check_antennas -report_file $report_dir/route_antennas.txt

# Plain fill in every gap. Decap cells are left out, since their M1 placed
# after routing can break spacing to the wires.
set fill_cells {}
foreach flavour $vt_flavours {
  set suffix [dict get $vt_suffix $flavour]
  lappend fill_cells FILLER_ASAP7_75t_$suffix FILLERxp5_ASAP7_75t_$suffix
}
filler_placement $fill_cells
global_connect
check_placement -verbose
report_design_area

# The database and DEF go out before extraction, which drops the router's
# patches.
write_stage route
write_def $build_dir/route.def
