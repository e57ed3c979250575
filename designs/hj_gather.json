{
  "top": "hj_gather",
  "files": [
    "rtl/hj_pkg.sv",
    "rtl/lib/hj_clock_gate.sv",
    "rtl/lib/hj_reset_seen.sv",
    "rtl/lib/hj_sram_256x64.sv",
    "rtl/lib/hj_sram_64x256.sv",
    "rtl/lib/hj_sync.sv",
    "rtl/lib/hj_reset_sync.sv",
    "rtl/slice/hj_slice_ports.sv",
    "rtl/slice/hj_key_table.sv",
    "rtl/slice/hj_rob.sv",
    "rtl/slice/hj_pair_queue.sv",
    "rtl/slice/hj_bitonic_sorter.sv",
    "rtl/slice/hj_batch_sort.sv",
    "rtl/slice/hj_merge.sv",
    "rtl/slice/hj_slice.sv",
    "rtl/spine/hj_spine_pkg.sv",
    "rtl/spine/hj_stream_in.sv",
    "rtl/spine/hj_hash.sv",
    "rtl/spine/hj_order_queue.sv",
    "rtl/spine/hj_dispatch.sv",
    "rtl/spine/hj_read_port.sv",
    "rtl/spine/hj_pair_ports.sv",
    "rtl/spine/hj_release_pair.sv",
    "rtl/spine/hj_join_out.sv",
    "rtl/spine/hj_ahb_regs.sv",
    "rtl/spine/hj_event_counter.sv",
    "rtl/spine/hj_reg_bridge.sv",
    "rtl/spine/hj_reset_pipe.sv",
    "rtl/spine/hj_gather.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    },
    {
      "port": "hclk",
      "period_ns": 1.875,
      "target_ns": 1.875
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hj_gather_tb",
    "files": [
      "tb/hj_ref_model.sv",
      "tb/hj_stream_source.sv",
      "tb/hj_stream_sink.sv",
      "tb/hj_axi_memory.sv",
      "tb/hj_ahb_master.sv",
      "tb/hj_gather_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload +seed=1",
      "+test=registers +seed=2",
      "+test=core_reset +seed=3",
      "+test=fabric_reset +seed=4",
      "+test=backpressure +seed=5",
      "+test=errors +seed=6",
      "+test=clustered +seed=7",
      "+test=interleave +seed=8",
      "+test=descending +seed=9",
      "+test=clear +seed=10",
      "+test=stall +seed=11",
      "+test=random +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/hj_ref_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256",
    "hj_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top.mk",
    "sdc": [
      "constraints/hj_gather_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
