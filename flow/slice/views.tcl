# Slice timing view at one corner, for the top level

# One corner a session: with several loaded, every view would get the slow
# corner's clock-to-output.
source [file dirname [info script]]/../common/openroad.tcl

set corner $::env(CORNER)
set stage $::env(VIEW_STAGE)
read_views $corner
read_db $build_dir/$stage.odb

# The view carries no port driver and no derate. The top applies its own
# derates to the view's arcs, and a driver would be counted into every arc.
# Once the tree is built, the arcs carry its latency.
set timing_view 1
if {$stage ne "place"} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
unset_timing_derate

# The routed slice takes its extracted parasitics. The kit has one set of
# extraction rules, so the typical view reads the slow corner's file.
if {$stage in {route eco}} {
  set spef_corner [expr {$corner eq "typical" ? "slow" : $corner}]
  read_spef $build_dir/${design}_$spef_corner.spef
} else {
  source $setrc_file
  set_wire_rc -clock -layers {M4 M5}
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${design}_$corner $build_dir/${design}_$corner.lib
