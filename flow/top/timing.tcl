# Setup timing of a placed top with the slice view that the session reads
source [file dirname [info script]]/setup.tcl
read_top_views slow
read_db $::env(IN_ODB)
read_sdc $::env(TOP_SDC)
source $setrc_file
set_wire_rc -signal -layer M6
estimate_parasitics -placement

report_worst_slack -max
report_tns
file mkdir [file dirname $::env(REPORT)]
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 1 > $::env(REPORT)
