{
  "top": "wakatipu_tlr",
  "files": [
    "rtl/tlr_sync.sv",
    "rtl/tlr_reset_sync.sv",
    "rtl/tlr_clock_gate.sv",
    "rtl/tlr_queue_ram.sv",
    "rtl/tlr_depth_ram.sv",
    "rtl/tlr_prim_in.sv",
    "rtl/tlr_prim_queue.sv",
    "rtl/tlr_unpack.sv",
    "rtl/tlr_coarse_test.sv",
    "rtl/tlr_tile_test.sv",
    "rtl/tlr_depth_range.sv",
    "rtl/tlr_walker.sv",
    "rtl/tlr_depth_table.sv",
    "rtl/tlr_bin_out.sv",
    "rtl/tlr_regs.sv",
    "rtl/tlr_ahb_slave.sv",
    "rtl/wakatipu_tlr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "tlr_tb",
    "files": [
      "tb/tlr_ref_model.sv",
      "tb/tlr_tb_pkg.sv",
      "tb/tlr_tb_if.sv",
      "tb/tlr_access_check.sv",
      "tb/tlr_test.sv",
      "tb/tlr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=table",
      "+test=backpressure",
      "+test=ahb",
      "+test=cases",
      "+test=resets",
      "+test=endmarker",
      "+test=discard",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=clear_end"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/tlr_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
