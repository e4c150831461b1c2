# coverage exclusions of the base revision

[[coverage.exclude]]
module = "pob_drain"
text = ["ARM, ACT: if (fire) begin"]
reason = "the chase registers' clock gate opens in ARM and ACT only when fire is 1, so the block never runs there with fire at 0"

[[coverage.exclude]]
module = "pob_alloc"
text = ["else if (alloc) nf_vld_q <= 1'b0;"]
reason = "an allocation that empties the free list: the credit rules keep one block unbacked outside truncation (specification, 5.2), and a truncated batch's EOB beat always finds a slot in its tail block, since truncation starts only after a beat of the batch opened that block and the drain is idle"

# register port crossings, toggle handshake

# request toggle, reg_clk to clk (req_s1, req_s2)
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.req_tgl"]
reason = "request toggle of the register port, into clk through two flops"

# acknowledge toggle, clk to reg_clk (ack_s1, ack_s2)
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ack_tgl"]
reason = "acknowledge toggle of the register port, into reg_clk through two flops"

# The request fields stay stable from before the toggle until the
# acknowledge, and clk reads them only on the access cycle that the
# synchronised toggle gives.
[[crossing]]
scheme = "qualified"
from = ["u_regs.f_wr", "u_regs.f_addr", "u_regs.f_wdata"]
reason = "request fields held in reg_clk registers, read in clk only on the access cycle of the synchronised request toggle"

# The read data is held in a clk register from the access on, and reg_clk
# loads reg_rdata from it only on the synchronised acknowledge toggle.
[[crossing]]
scheme = "qualified"
from = ["u_regs.rd_hold"]
reason = "read data held in a clk register, loaded into reg_rdata only on the synchronised acknowledge toggle"
