{
  "top": "pic_top",
  "files": [
    "rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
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
      "sync": false
    }
  ],
  "bench": {
    "top": "pic_top_tb",
    "files": [
      "tb/pic_tb_pkg.sv",
      "tb/pic_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=droop",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=escapes",
      "+test=evenq,outstanding",
      "+test=axierr",
      "+test=flush,flushdone",
      "+test=pool",
      "+test=core_reset",
      "+test=hreset,hreset_bus",
      "+test=samebin"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/pic_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_64x256",
    "td_sensor",
    "pic_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/pic_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_entries_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
