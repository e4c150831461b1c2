# coverage exclusions of the base revision

[[coverage.exclude]]
module = "pob_drain"
text = ["ARM, ACT: if (fire) begin"]
reason = "the chase registers' clock gate opens in ARM and ACT only when fire is 1, so the block never runs there with fire at 0"

[[coverage.exclude]]
module = "pob_alloc"
text = ["else if (alloc) nf_vld_q <= 1'b0;"]
reason = "an allocation that empties the free list: the credit rules keep one block unbacked outside truncation (specification, 5.2), and a truncated batch's EOB beat always finds a slot in its tail block, since truncation starts only after a beat of the batch opened that block and the drain is idle"
