# coverage exclusions of the final revision, which eco1 keeps

[[coverage.exclude]]
module = "pob_alloc"
text = ["else if (alloc) nf_vld_q <= 1'b0;"]
reason = "an allocation that empties the free list: a beat in the write stage has a free block behind it and one more stays unbacked (specification, 5.2; assertion a_kept in pob_credit), so the free list holds two blocks or more when a beat allocates"
