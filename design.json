{
  "top": "rti_top",
  "files": [
    "rtl/common/*.sv",
    "rtl/tile/*.sv",
    "rtl/stream/*.sv",
    "rtl/exact/*.sv",
    "rtl/control/*.sv",
    "rtl/rti_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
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
      "sync": true
    }
  ],
  "bench": {
    "top": "rti_tb",
    "files": [
      "tb/rti_model_pkg.sv",
      "tb/rti_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mesh",
      "+test=overload,replay_refill",
      "+test=settings",
      "+test=short_leaves",
      "+test=reset_clk,reset_fill,reset_queue,reset_sweep",
      "+test=reset_hclk,fabric_reset_short",
      "+test=backpressure,fill_stall,fill_stage_last",
      "+test=ray_order,ray_after_begun_leaves",
      "+test=long_leaves,leaf_ends_after_burst,reset_crossing,reset_copy,status_copy",
      "+test=random,fill_gaps",
      "+test=ties,zero_numerator"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/rti_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "rti_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rti_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_leaf_overhead_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
