{
  "top": "sge",
  "files": [
    "rtl/sge_pkg.sv",
    "rtl/sge_reset_sync.sv",
    "rtl/sge_clock_gate.sv",
    "rtl/sge_sram_1rw.sv",
    "rtl/sge_axil_regs.sv",
    "rtl/sge_ctrl.sv",
    "rtl/sge_ingress.sv",
    "rtl/sge_mask_compress.sv",
    "rtl/sge_grad_feed.sv",
    "rtl/sge_scheduler.sv",
    "rtl/sge_operand_banks.sv",
    "rtl/sge_crossbar.sv",
    "rtl/sge_mac_row.sv",
    "rtl/sge_writeback.sv",
    "rtl/sge_egress.sv",
    "rtl/sge.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9434,
      "target_ns": 0.9434
    },
    {
      "port": "lite_clk",
      "period_ns": 1.8868,
      "target_ns": 1.8868
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lite_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sge_tb",
    "files": [
      "tb/sge_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=review_passes",
      "+test=review_errors",
      "+test=arith",
      "+test=saturation",
      "+test=backpressure",
      "+test=registers",
      "+test=reset_traffic",
      "+test=reset_min",
      "+test=reset_sweep",
      "+test=peak_grants"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/sge_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sge_spare.mk",
    "sdc": [
      "constraints/sge_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_indices_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
