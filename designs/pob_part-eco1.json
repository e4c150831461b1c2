{
  "top": "pob_part",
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
    "build/rtl/eco1/pob_part/pob_part.sv"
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
      "+test=workload +rev=eco1",
      "+test=stalls +rev=eco1",
      "+test=bank +rev=eco1",
      "+test=deadlock +rev=eco1",
      "+test=limits +rev=eco1",
      "+test=errors +rev=eco1",
      "+test=rsv +rev=eco1",
      "+test=reset +rev=eco1",
      "+test=review +rev=eco1",
      "+test=stalls +seed=2 +rev=eco1",
      "+test=rsv +seed=3 +rev=eco1",
      "+test=ct +rev=eco1"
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
