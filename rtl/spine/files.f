rtl/hj_pkg.sv
rtl/lib/hj_sync.sv
rtl/lib/hj_reset_sync.sv
rtl/lib/hj_clock_gate.sv
rtl/lib/hj_reset_seen.sv
rtl/spine/hj_spine_pkg.sv
rtl/spine/hj_stream_in.sv
rtl/spine/hj_hash.sv
rtl/spine/hj_order_queue.sv
rtl/spine/hj_dispatch.sv
rtl/spine/hj_read_port.sv
rtl/spine/hj_pair_ports.sv
rtl/spine/hj_release_pair.sv
rtl/spine/hj_join_out.sv
rtl/spine/hj_ahb_regs.sv
rtl/spine/hj_event_counter.sv
rtl/spine/hj_reg_bridge.sv
rtl/spine/hj_reset_pipe.sv
rtl/spine/hj_gather.sv
