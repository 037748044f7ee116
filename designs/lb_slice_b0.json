{
  "top": "lb_slice",
  "files": [
    "build/b0/rtl/lb_pkg.sv",
    "build/b0/rtl/lb_sync.sv",
    "build/b0/rtl/lb_clock_gate.sv",
    "build/b0/rtl/lb_table_ram.sv",
    "build/b0/rtl/lb_lane.sv",
    "build/b0/rtl/lb_update.sv",
    "build/b0/rtl/lb_refresh.sv",
    "build/b0/rtl/lb_load.sv",
    "build/b0/rtl/lb_slice_regs.sv",
    "build/b0/rtl/lb_ring_stage.sv",
    "build/b0/rtl/lb_slice.sv"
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
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "freeland_lb_tb",
    "files": [
      "build/b0/rtl/lb_reset_sync.sv",
      "build/b0/rtl/lb_fb_in.sv",
      "build/b0/rtl/lb_merge.sv",
      "build/b0/rtl/lb_util.sv",
      "build/b0/rtl/lb_bcast.sv",
      "build/b0/rtl/lb_top_regs.sv",
      "build/b0/rtl/freeland_lb.sv",
      "build/b0/tb/lb_ref_model.sv",
      "build/b0/tb/freeland_lb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": null,
    "instance": "dut.u_slice0",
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
  "model": "build/b0/tb/lb_ref_model.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lb_slice/config.mk",
    "sdc": [
      "constraints/lb_slice_func.sdc"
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
