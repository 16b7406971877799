{
  "top": "quad_xbar",
  "files": [
    "rtl/common/quad_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/common/reset_sync_2ff.sv",
    "rtl/common/sram_128x64x2.sv",
    "rtl/order_slice/write_port.sv",
    "rtl/order_slice/reorder_queue.sv",
    "rtl/order_slice/head_prefetch.sv",
    "rtl/order_slice/issue_select.sv",
    "rtl/order_slice/depth_output.sv",
    "rtl/order_slice/order_slice.sv",
    "rtl/xbar/ingress.sv",
    "rtl/xbar/link_out.sv",
    "rtl/xbar/xbar.sv",
    "rtl/quad_xbar/raster_link.sv",
    "rtl/quad_xbar/pass_through.sv",
    "rtl/quad_xbar/apb_regs.sv",
    "rtl/quad_xbar/reset_sync.sv",
    "rtl/quad_xbar/quad_xbar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "quad_xbar_tb",
    "files": [
      "tb/quad_tb_pkg.sv",
      "tb/tb_random.sv",
      "tb/quad_ref_model.sv",
      "tb/raster_engine_model.sv",
      "tb/depth_slice_model.sv",
      "tb/apb_driver.sv",
      "tb/quad_xbar_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=core_reset,engine_reset",
      "+test=apb_reset,pass_through",
      "+test=stale_bound",
      "+test=span_limit,span_hold",
      "+test=apb_core_reset,short_core_reset,reset_copy_race,flag_fall_write",
      "+test=copy_apb_reset",
      "+test=power_up,registers",
      "+test=backpressure,marker_credit",
      "+test=head_run"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "tb/quad_ref_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "order_slice",
    "xbar"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/quad_xbar.tcl",
    "sdc": [
      "constraints/quad_xbar_func.sdc",
      "constraints/quad_xbar.sdc"
    ]
  },
  "goal": {
    "figure": "bench_slice_quads_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}