{
  "top": "pob_top",
  "files": [
    "rtl/pob_pkg.sv",
    "rtl/pob_common/pob_cg.sv",
    "rtl/pob_common/pob_sync.sv",
    "rtl/pob_store/pob_store.sv",
    "rtl/pob_alloc/pob_alloc.sv",
    "rtl/pob_drain/pob_drain.sv",
    "rtl/pob_credit/pob_credit.sv",
    "rtl/pob_btab/pob_btab.sv",
    "rtl/pob_ingress/pob_ingress.sv",
    "rtl/pob_wstage/pob_wstage.sv",
    "rtl/pob_part/pob_part.sv",
    "rtl/pob_pipe/pob_pipe.sv",
    "rtl/pob_asg/pob_asg.sv",
    "rtl/pob_hoo/pob_hoo.sv",
    "rtl/pob_merge/pob_merge.sv",
    "rtl/pob_regs/pob_regs.sv",
    "rtl/pob_top/pob_top.sv"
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
      "+test=workload",
      "+test=short",
      "+test=stalls",
      "+test=asg",
      "+test=gap",
      "+test=regs",
      "+test=reset",
      "+test=review",
      "+test=errors",
      "+test=oldest",
      "+test=seq_repeat"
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
