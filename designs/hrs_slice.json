{
  "top": "hrs_slice",
  "files": [
    "rtl/hrs_pkg.sv",
    "rtl/lib/*.sv",
    "rtl/slice/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "hrs_tb",
    "files": [
      "rtl/top/*.sv",
      "rtl/models/ICGx1_ASAP7_75t_R.sv",
      "rtl/models/DLLx1_ASAP7_75t_R.sv",
      "model/hrs_model.sv",
      "tb/hrs_tb_mac.sv",
      "tb/hrs_tb_apb.sv",
      "tb/hrs_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_slice_0",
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
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/hrs_slice/config.mk",
    "sdc": [
      "constraints/hrs_slice_func.sdc"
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
