{
  "top": "gusset_llr",
  "files": [
    "rtl/common/gusset_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sync_cell.sv",
    "rtl/mem/mbist_collar.sv",
    "rtl/mem/mem_coef.sv",
    "rtl/mem/mem_regfile.sv",
    "rtl/burst_seq.sv",
    "rtl/coef_store.sv",
    "rtl/command_crossing.sv",
    "rtl/divider.sv",
    "rtl/est.sv",
    "rtl/est_moments.sv",
    "rtl/ffe.sv",
    "rtl/ffe_lane.sv",
    "rtl/ffe_trainer.sv",
    "rtl/held_crossing.sv",
    "rtl/hist.sv",
    "rtl/hist_lane.sv",
    "rtl/llr_map.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/ring_hop.sv",
    "rtl/ring_node.sv",
    "rtl/ring_regs.sv",
    "rtl/symbuf.sv",
    "rtl/gusset_llr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.9645,
      "target_ns": 0.9645
    },
    {
      "port": "clk_ring",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gusset_llr_tb",
    "files": [
      "tb/models/fakeram_256x64.v",
      "tb/models/fakeregfile_64x64.v",
      "tb/models/fakeregfile_128x64.v",
      "tb/gusset_llr_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=descriptors",
      "+test=contention",
      "+test=seeds",
      "+test=dc_offset",
      "+test=hist_hits",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=bist",
      "+test=ring",
      "+test=config_reset",
      "+test=cell_fault +fault_macro=5 +fault_addr=41 +fault_aggressor=40 +fault_bit=37"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/gusset_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_llr_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
