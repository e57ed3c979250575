# Slice abstract for the top level: outline, pins and blockages

source [file dirname [info script]]/../common/openroad.tcl

read_views slow
read_db $build_dir/$::env(ABSTRACT_STAGE).odb
write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
