# Extracted parasitics of a routed hj_gather database, written to SPEF only
#
# Extraction rewrites the wires that it reads, which drops the router's
# minimum-area patches, so a stage that writes its database must read the
# parasitics from a session of their own.
source [file dirname [info script]]/setup.tcl
read_views slow
read_lef $::env(SLICE_LEF)
read_db $::env(IN_ODB)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(SPEF)
