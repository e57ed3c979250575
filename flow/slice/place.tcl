# Slice detailed placement with design and timing repair at the slow corner

source [file dirname [info script]]/../common/openroad.tcl

read_views slow
read_db $build_dir/gpl.odb
read_sdc $::env(SDC)
source $setrc_file
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M5 -clock M2-M5
estimate_parasitics -placement

# Slew, capacitance and fanout first, then legal rows. The functional
# constraints hold scan_en constant, which keeps repair_design off its net
# of some 8,500 scan flops and clock gates, so the constant is lifted for
# the repair. The margins keep nets that end just inside the limits from
# crossing them once routed.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
detailed_placement
estimate_parasitics -placement

# Setup only. Hold is repaired after the clock tree, once the port budgets
# follow the real clock arrivals.
repair_timing -setup -repair_tns 100 -setup_margin 0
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
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 \
  -format end > $report_dir/place_endpoints.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.txt
report_design_area
report_vt_share

write_stage place
source [file dirname [info script]]/picture.tcl
