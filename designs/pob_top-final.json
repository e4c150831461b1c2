{
  "top": "pob_top",
  "files": [
    "build/rtl/final/pob_pkg.sv",
    "build/rtl/final/pob_common/pob_cg.sv",
    "build/rtl/final/pob_common/pob_sync.sv",
    "build/rtl/final/pob_store/pob_store.sv",
    "build/rtl/final/pob_alloc/pob_alloc.sv",
    "build/rtl/final/pob_drain/pob_drain.sv",
    "build/rtl/final/pob_credit/pob_credit.sv",
    "build/rtl/final/pob_btab/pob_btab.sv",
    "build/rtl/final/pob_ingress/pob_ingress.sv",
    "build/rtl/final/pob_wstage/pob_wstage.sv",
    "build/rtl/final/pob_part/pob_part.sv",
    "build/rtl/final/pob_pipe/pob_pipe.sv",
    "build/rtl/final/pob_asg/pob_asg.sv",
    "build/rtl/final/pob_hoo/pob_hoo.sv",
    "build/rtl/final/pob_merge/pob_merge.sv",
    "build/rtl/final/pob_regs/pob_regs.sv",
    "build/rtl/final/pob_top/pob_top.sv"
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
      "+test=workload +rev=final",
      "+test=short +rev=final",
      "+test=stalls +rev=final",
      "+test=asg +rev=final",
      "+test=gap +rev=final",
      "+test=regs +rev=final",
      "+test=reset +rev=final",
      "+test=review +rev=final",
      "+test=errors +rev=final",
      "+test=oldest +rev=final",
      "+test=seq_repeat +rev=final",
      "+test=ct +rev=final"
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
