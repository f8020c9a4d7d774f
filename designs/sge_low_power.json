{
  "top": "sge",
  "files": [
    "build/sge_low_power/patched/rtl/sge_pkg.sv",
    "build/sge_low_power/patched/rtl/sge_reset_sync.sv",
    "build/sge_low_power/patched/rtl/sge_clock_gate.sv",
    "build/sge_low_power/patched/rtl/sge_sram_1rw.sv",
    "build/sge_low_power/patched/rtl/sge_axil_regs.sv",
    "build/sge_low_power/patched/rtl/sge_ctrl.sv",
    "build/sge_low_power/patched/rtl/sge_ingress.sv",
    "build/sge_low_power/patched/rtl/sge_mask_compress.sv",
    "build/sge_low_power/patched/rtl/sge_grad_feed.sv",
    "build/sge_low_power/patched/rtl/sge_scheduler.sv",
    "build/sge_low_power/patched/rtl/sge_operand_banks.sv",
    "build/sge_low_power/patched/rtl/sge_crossbar.sv",
    "build/sge_low_power/patched/rtl/sge_mac_row.sv",
    "build/sge_low_power/patched/rtl/sge_writeback.sv",
    "build/sge_low_power/patched/rtl/sge_egress.sv",
    "build/sge_low_power/patched/rtl/sge.sv"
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
      "build/sge_low_power/patched/tb/sge_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/sge_low_power/patched/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/sge_low_power/patched/tests/cases",
      "+test=idle +cases=build/sge_low_power/patched/tests/cases",
      "+test=review_passes +cases=build/sge_low_power/patched/tests/cases",
      "+test=review_errors +cases=build/sge_low_power/patched/tests/cases",
      "+test=arith +cases=build/sge_low_power/patched/tests/cases",
      "+test=saturation +cases=build/sge_low_power/patched/tests/cases",
      "+test=backpressure +cases=build/sge_low_power/patched/tests/cases",
      "+test=registers +cases=build/sge_low_power/patched/tests/cases",
      "+test=reset_traffic +cases=build/sge_low_power/patched/tests/cases",
      "+test=reset_min +cases=build/sge_low_power/patched/tests/cases",
      "+test=reset_sweep +cases=build/sge_low_power/patched/tests/cases",
      "+test=peak_grants +cases=build/sge_low_power/patched/tests/cases"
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
    "config": "flow/sge_low_power.mk",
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
