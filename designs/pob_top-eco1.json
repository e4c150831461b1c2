{
  "top": "pob_top",
  "files": [
    "build/rtl/eco1/pob_pkg.sv",
    "build/rtl/eco1/pob_common/pob_cg.sv",
    "build/rtl/eco1/pob_store/pob_store.sv",
    "build/rtl/eco1/pob_alloc/pob_alloc.sv",
    "build/rtl/eco1/pob_drain/pob_drain.sv",
    "build/rtl/eco1/pob_credit/pob_credit.sv",
    "build/rtl/eco1/pob_btab/pob_btab.sv",
    "build/rtl/eco1/pob_ingress/pob_ingress.sv",
    "build/rtl/eco1/pob_wstage/pob_wstage.sv",
    "build/rtl/eco1/pob_part/pob_part.sv",
    "build/rtl/eco1/pob_pipe/pob_pipe.sv",
    "build/rtl/eco1/pob_asg/pob_asg.sv",
    "build/rtl/eco1/pob_hoo/pob_hoo.sv",
    "build/rtl/eco1/pob_merge/pob_merge.sv",
    "build/rtl/eco1/pob_regs/pob_regs.sv",
    "build/rtl/eco1/pob_top/pob_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "pob_top_tb",
    "files": [
      "tb/pob_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +rev=eco1",
      "+test=short +rev=eco1",
      "+test=stalls +rev=eco1",
      "+test=asg +rev=eco1",
      "+test=gap +rev=eco1",
      "+test=regs +rev=eco1",
      "+test=reset +rev=eco1",
      "+test=review +rev=eco1",
      "+test=errors +rev=eco1",
      "+test=oldest +rev=eco1",
      "+test=ct +rev=eco1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pob_model.py",
  "macros": [
    "fakeram_256x128",
    "pob_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pob_top/setup.tcl",
    "sdc": [
      "flow/pob_top/func.sdc"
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
