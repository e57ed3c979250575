rtl/hj_pkg.sv
rtl/lib/hj_clock_gate.sv
rtl/lib/hj_reset_seen.sv
rtl/lib/hj_sram_256x64.sv
rtl/lib/hj_sram_64x256.sv
rtl/slice/hj_slice_ports.sv
rtl/slice/hj_key_table.sv
rtl/slice/hj_rob.sv
rtl/slice/hj_pair_queue.sv
rtl/slice/hj_bitonic_sorter.sv
rtl/slice/hj_batch_sort.sv
rtl/slice/hj_merge.sv
rtl/slice/hj_slice.sv
