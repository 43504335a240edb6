{
  "top": "hwamei_voq",
  "files": [
    "rtl/voq_sync.sv",
    "rtl/voq_reset_sync.sv",
    "rtl/voq_clock_gate.sv",
    "rtl/voq_regfile.sv",
    "rtl/voq_route_ram.sv",
    "rtl/voq_ingress.sv",
    "rtl/voq_lookup.sv",
    "rtl/voq_fold_bank.sv",
    "rtl/voq_feedback.sv",
    "rtl/voq_select.sv",
    "rtl/voq_queue.sv",
    "rtl/voq_dispatch.sv",
    "rtl/voq_csr.sv",
    "rtl/voq_ahb.sv",
    "rtl/hwamei_voq.sv"
  ],
  "inc": [],
  "defines": {
    "HWAMEI_VOQ_NUM_TC": "8"
  },
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "fab_clk",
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
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hwamei_voq_tb",
    "files": [
      "tb/voq_model.sv",
      "tb/hwamei_voq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=select",
      "+test=feedback",
      "+test=fairness",
      "+test=ahb",
      "+test=reset_core",
      "+test=reset_fab",
      "+test=reset_both",
      "+test=reuse",
      "+test=mixed +seed=1",
      "+test=mixed +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/voq_model.sv",
  "macros": [
    "fakeram_256x128",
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
    "figure": "bench_accept_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
