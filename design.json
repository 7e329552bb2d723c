{
  "top": "vfu_top",
  "files": [
    "rtl/vfu_pkg.sv",
    "rtl/slice/vfu_lookup_pkg.sv",
    "rtl/lib/vfu_sync.sv",
    "rtl/lib/vfu_reset_sync.sv",
    "rtl/lib/vfu_clock_gate.sv",
    "rtl/mem/vfu_bank_ram.sv",
    "rtl/mem/vfu_table_ram.sv",
    "rtl/slice/vfu_lane_queue.sv",
    "rtl/slice/vfu_probe.sv",
    "rtl/slice/vfu_free_pool.sv",
    "rtl/slice/vfu_allocator.sv",
    "rtl/slice/vfu_slice_lookup.sv",
    "rtl/slice/vfu_write_buffer.sv",
    "rtl/slice/vfu_bank_crossbar.sv",
    "rtl/slice/vfu_argmax.sv",
    "rtl/slice/vfu_update.sv",
    "rtl/slice/vfu_evictor.sv",
    "rtl/slice/vfu_evict_path.sv",
    "rtl/slice/vfu_slice_payload.sv",
    "rtl/slice/vfu_slice.sv",
    "rtl/top/vfu_input.sv",
    "rtl/top/vfu_carry_save.sv",
    "rtl/top/vfu_coefficients.sv",
    "rtl/top/vfu_ray.sv",
    "rtl/top/vfu_samples.sv",
    "rtl/top/vfu_lift.sv",
    "rtl/top/vfu_hash.sv",
    "rtl/top/vfu_coalesce.sv",
    "rtl/top/vfu_dispatch.sv",
    "rtl/top/vfu_front.sv",
    "rtl/top/vfu_relay.sv",
    "rtl/top/vfu_flag_relay.sv",
    "rtl/top/vfu_rob_entry.sv",
    "rtl/top/vfu_result_merge.sv",
    "rtl/top/vfu_evict_merge.sv",
    "rtl/top/vfu_snapshot_send.sv",
    "rtl/top/vfu_snapshot_receive.sv",
    "rtl/top/vfu_status_request.sv",
    "rtl/top/vfu_status_reply.sv",
    "rtl/top/vfu_counters.sv",
    "rtl/top/vfu_regfile.sv",
    "rtl/vfu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.6896,
      "target_ns": 0.6896
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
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
    "top": "vfu_tb",
    "files": [
      "tb/vfu_reference.sv",
      "tb/vfu_scene.sv",
      "tb/vfu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=table",
      "+test=geometry",
      "+test=split",
      "+test=flush",
      "+test=backpressure",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=reset_length",
      "+test=registers",
      "+test=random +seed=7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/vfu_reference.sv",
  "macros": [
    "vfu_slice",
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/vfu_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_lane_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
