{
  "top": "pob_part",
  "files": [
    "rtl/pob_pkg.sv",
    "rtl/pob_common/pob_cg.sv",
    "rtl/pob_store/pob_store.sv",
    "rtl/pob_alloc/pob_alloc.sv",
    "rtl/pob_drain/pob_drain.sv",
    "rtl/pob_credit/pob_credit.sv",
    "rtl/pob_btab/pob_btab.sv",
    "rtl/pob_ingress/pob_ingress.sv",
    "rtl/pob_wstage/pob_wstage.sv",
    "rtl/pob_part/pob_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "pob_part_tb",
    "files": [
      "tb/pob_part_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=bank",
      "+test=deadlock",
      "+test=limits",
      "+test=errors",
      "+test=rsv",
      "+test=reset",
      "+test=review,full_table",
      "+test=stalls +seed=2",
      "+test=rsv +seed=3",
      "+test=reset +seed=4"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pob_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pob_part/setup.tcl",
    "sdc": [
      "flow/pob_part/func.sdc"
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
