{
  "top": "ifq",
  "files": [
    "rtl/ifq_blocks.v",
    "rtl/ifq_credits.v",
    "rtl/ifq_dequeue.v",
    "rtl/ifq_clock_gate.v",
    "rtl/ifq_output.v",
    "rtl/ifq_queue_ram.v",
    "rtl/ifq_queue.v",
    "rtl/ifq_meta_ram.v",
    "rtl/ifq_records.v",
    "rtl/ifq_back.v",
    "rtl/ifq_bist.v",
    "rtl/ifq_sync.v",
    "rtl/ifq_core_cfg.v",
    "rtl/ifq_count.v",
    "rtl/ifq_compact_step.v",
    "rtl/ifq_predecode.v",
    "rtl/ifq_input.v",
    "rtl/ifq_merge.v",
    "rtl/ifq_rvc_expand.v",
    "rtl/ifq_pack.v",
    "rtl/ifq_window.v",
    "rtl/ifq_front.v",
    "rtl/ifq_reset_sync.v",
    "rtl/ifq_ring.v",
    "rtl/ifq_tap.v",
    "rtl/ifq.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "tap_tck",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "tap_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ifq_tb",
    "files": [
      "model/ifq_model.sv",
      "tb/ifq_stim.sv",
      "tb/ifq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=branchy",
      "+test=latency",
      "+test=redirect",
      "+test=credits",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_tap",
      "+test=rvc",
      "+test=fusion",
      "+test=tap_bist",
      "+test=ring"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ifq_model.sv",
  "macros": [
    {
      "name": "fakeregfile_64x64",
      "model": "model/fakeregfile_64x64.v"
    },
    {
      "name": "fakeregfile_32x46",
      "model": "model/fakeregfile_32x46.v"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/ifq_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ipc_branchy",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
