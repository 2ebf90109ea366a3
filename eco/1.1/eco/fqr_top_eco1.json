{
  "top": "fqr_top",
  "files": [
    "build/fqr_top_eco1/source/rtl/common/*.v",
    "build/fqr_top_eco1/source/rtl/bank/*.v",
    "build/fqr_top_eco1/source/rtl/top/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fqr_tb",
    "files": [
      "build/fqr_top_eco1/source/tb/fqr_model.sv",
      "build/fqr_top_eco1/source/tb/fqr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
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
  "model": "build/fqr_top_eco1/source/tb/fqr_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeram7_64x256",
    "fqr_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/fqr_top_func.sdc"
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
