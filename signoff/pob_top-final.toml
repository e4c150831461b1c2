# The final revision keeps the base's outline, ports and pins (block
# implementation specification, Final drop). Its start is the base's routed
# top, which make top-route VARIANT=base rebuilds.
[frozen]
start = "build/pob_top/base/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the final revision is laid out in the base's outline and keeps its ports, pin shapes, pin order and outline for the chip"

# coverage exclusions of the final revision

[[coverage.exclude]]
module = "pob_alloc"
text = ["else if (alloc) nf_vld_q <= 1'b0;"]
reason = "an allocation that empties the free list: a beat in the write stage has a free block behind it and one more stays unbacked (specification, 5.2; assertion a_kept in pob_credit), so the free list holds two blocks or more when a beat allocates"
