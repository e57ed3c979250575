# Routed hj_gather: extraction, SPEF for each corner and the netlist
source [file dirname [info script]]/setup.tcl
read_views slow
read_lef $::env(SLICE_LEF)
read_db $::env(IN_ODB)

# The kit has one set of extraction rules, so both corners get the same
# parasitics from one extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {slow fast} {
  write_spef $build_dir/${design}_$corner.spef
}

# Netlist with the slices as module instances, without the physical-only cells
write_verilog -remove_cells {TAPCELL* FILLER*} $build_dir/$design.v
puts "finish: $build_dir/$design.v and the SPEF of both corners"
