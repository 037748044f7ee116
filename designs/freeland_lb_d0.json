{
  "top": "freeland_lb",
  "files": [
    "d0/rtl/lb_pkg.sv",
    "rtl/lb_sync.sv",
    "rtl/lb_clock_gate.sv",
    "rtl/lb_table_ram.sv",
    "c0/rtl/lb_lane.sv",
    "c0/rtl/lb_update.sv",
    "rtl/lb_refresh.sv",
    "c0/rtl/lb_load.sv",
    "rtl/lb_slice_regs.sv",
    "rtl/lb_ring_stage.sv",
    "c0/rtl/lb_slice.sv",
    "c0/rtl/lb_reset_sync.sv",
    "rtl/lb_fb_in.sv",
    "rtl/lb_merge.sv",
    "c0/rtl/lb_util.sv",
    "rtl/lb_bcast.sv",
    "c0/rtl/lb_top_regs.sv",
    "c0/rtl/freeland_lb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "ring_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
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
      "sync": false
    }
  ],
  "bench": {
    "top": "freeland_lb_tb",
    "files": [
      "build/b0/tb/lb_ref_model.sv",
      "build/b0/tb/freeland_lb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": null,
    "plusargs": [
      "+test=workload",
      "+test=visibility",
      "+test=sweep",
      "+test=merge_full",
      "+test=backpressure",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=ring_access",
      "+test=load",
      "+test=collide",
      "+test=pointer_rule",
      "+test=drop_flag"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/lb_ref_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "lb_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/freeland_lb/config_d0.mk",
    "sdc": [
      "constraints/freeland_lb_d0_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_glookups_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
