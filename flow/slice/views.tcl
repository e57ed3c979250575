# Slice timing view at one corner, for the top level

# One corner a session: with several loaded, every view would get the slow
# corner's clock-to-output.
source [file dirname [info script]]/../common/openroad.tcl

set corner $::env(CORNER)
read_views $corner
read_db $build_dir/$::env(VIEW_STAGE).odb

# The view carries no port driver and no derate. The top applies its own
# derates to the view's arcs, and a driver would be counted into every arc.
set timing_view 1
read_sdc $::env(SDC)
unset_timing_derate
source $setrc_file
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${design}_$corner $build_dir/${design}_$corner.lib
