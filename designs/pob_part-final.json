{
  "top": "pob_part",
  "files": [
    "build/rtl/final/pob_pkg.sv",
    "build/rtl/final/pob_common/pob_cg.sv",
    "build/rtl/final/pob_store/pob_store.sv",
    "build/rtl/final/pob_alloc/pob_alloc.sv",
    "build/rtl/final/pob_drain/pob_drain.sv",
    "build/rtl/final/pob_credit/pob_credit.sv",
    "build/rtl/final/pob_btab/pob_btab.sv",
    "build/rtl/final/pob_ingress/pob_ingress.sv",
    "build/rtl/final/pob_wstage/pob_wstage.sv",
    "build/rtl/final/pob_part/pob_part.sv"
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
      "+test=workload +rev=final",
      "+test=stalls +rev=final",
      "+test=bank +rev=final",
      "+test=deadlock +rev=final",
      "+test=limits +rev=final",
      "+test=errors +rev=final",
      "+test=rsv +rev=final",
      "+test=reset +rev=final",
      "+test=review,full_table +rev=final",
      "+test=stalls +seed=2 +rev=final",
      "+test=rsv +seed=3 +rev=final",
      "+test=ct +rev=final"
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
