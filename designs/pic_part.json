{
  "top": "pic_part",
  "files": [
    "rtl/pic_part.sv",
    "rtl/pic_clkgate.sv",
    "rtl/pic_lane.sv",
    "rtl/pic_lane_match.sv",
    "rtl/pic_lane_near.sv",
    "rtl/pic_lane_pack.sv",
    "rtl/pic_sram_2p_128x64.sv",
    "rtl/pic_word_fifo.sv",
    "rtl/pic_reset_seen.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "pic_part_tb",
    "files": [
      "tb/pic_tb_pkg.sv",
      "tb/pic_part_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=samebin",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=escapes",
      "+test=flush",
      "+test=stalls +seed=3",
      "+test=random +seed=4 +idle_bin=85",
      "+test=frozen +seed=5"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/pic_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/pic_part_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
