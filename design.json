{
  "top": "vdc",
  "files": [
    "rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.6896,
      "target_ns": 0.6896
    },
    {
      "port": "fch_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "mgmt_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fch_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "mgmt_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vdc_tb",
    "files": [
      "tb/vdc_tb_pkg.sv",
      "tb/vdc_*_model.sv",
      "tb/vdc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload +page_words=2048",
      "+test=rate",
      "+test=incompressible",
      "+test=repeats",
      "+test=deadline",
      "+test=mixed",
      "+test=resets",
      "+test=resets_min",
      "+test=reqchan",
      "+test=lanes",
      "+test=regs",
      "+test=limits"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/vdc_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/vdc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_input_bytes_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
