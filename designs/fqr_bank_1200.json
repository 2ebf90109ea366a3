{
  "top": "fqr_bank",
  "files": [
    "rtl/common/clock_gate.v",
    "rtl/bank/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "fqr_tb",
    "files": [
      "rtl/common/reset_sync.v",
      "rtl/common/clock_divider.v",
      "rtl/common/clock_mux.v",
      "rtl/top/*.v",
      "tb/fqr_model.sv",
      "tb/fqr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_bank0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=commands",
      "+test=psn",
      "+test=maintenance",
      "+test=migration",
      "+test=scrub",
      "+test=ecc",
      "+test=bist",
      "+test=core_reset",
      "+test=ctl_reset",
      "+test=protocol"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/fqr_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/fqr_bank_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookup_rate_mlps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
