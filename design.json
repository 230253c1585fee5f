{
  "top": "hrs_top",
  "files": [
    "rtl/hrs_pkg.sv",
    "rtl/lib/*.sv",
    "rtl/slice/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "apb_pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hrs_tb",
    "files": [
      "rtl/models/ICGx1_ASAP7_75t_R.sv",
      "rtl/models/DLLx1_ASAP7_75t_R.sv",
      "model/hrs_model.sv",
      "tb/hrs_tb_mac.sv",
      "tb/hrs_tb_apb.sv",
      "tb/hrs_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=first_flit",
      "+test=sweep",
      "+test=readmit",
      "+test=link",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=random +seed=1",
      "+test=spread",
      "+test=congest",
      "+test=idle_update",
      "+test=multi"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/hrs_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x64",
    "fakeregfile_128x64",
    "hrs_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/hrs_top/config.mk",
    "sdc": [
      "constraints/hrs_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
