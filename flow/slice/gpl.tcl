# Slice global placement, timing driven, then the scan chains

source [file dirname [info script]]/../common/openroad.tcl

read_views slow
read_db $build_dir/pdn.odb
tee -variable sdc_messages [list read_sdc $::env(SDC)]
source $setrc_file
set_dont_use $dont_use_cells

# Port buffers, so that the top sees one known cell at every pin
buffer_ports -inputs -outputs -buffer_cell $port_driver_cell
global_connect

# The standard cells fill about 35% of the area outside the macros. At a
# target density of 0.65 the placer packed them into about half of it, and
# the ROB slot logic in the middle band was too dense for the detailed
# router. At 0.45 they spread over most of the free rows, and the rest is
# room for repair and the clock tree.
#
# Even so the ROB logic between the two ROB macros reached 76% of a 10 um
# bin after the tree, and the router left most of its markers there. A
# partial blockage over that gap lets the placer fill it to about 70% of
# the target density only, so about 31%. It is removed again once the cells
# are placed, because the legalizer treats it as a full blockage.
set_routing_layers -signal M2-M5 -clock M2-M5
create_blockage -region {58.0 50.0 96.0 140.0} -max_density 70
global_placement -timing_driven -routability_driven -skip_io -density 0.45 \
  -pad_left 1 -pad_right 1
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

source [file dirname [info script]]/scan_stitch.tcl
global_connect
estimate_parasitics -placement

report_worst_slack -max
report_tns
report_vt_share
write_stage gpl

source [file dirname [info script]]/check.tcl
