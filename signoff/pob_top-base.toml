# coverage exclusions of the base revision

[[coverage.exclude]]
module = "pob_drain"
text = ["ARM, ACT: if (fire) begin"]
reason = "the chase registers' clock gate opens in ARM and ACT only when fire is 1, so the block never runs there with fire at 0"

[[coverage.exclude]]
module = "pob_alloc"
text = ["else if (alloc) nf_vld_q <= 1'b0;"]
reason = "an allocation that empties the free list: the credit rules keep one block unbacked outside truncation (specification, 5.2), and a truncated batch's EOB beat always finds a slot in its tail block, since truncation starts only after a beat of the batch opened that block and the drain is idle"

# register port crossings, four-phase handshake (project specification,
# section Register port)
# The synchroniser stages have no reset, so that each follows the other
# domain through a reset of its own.

# request level, reg_clk to clk (u_sync_req)
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.busy"]
reason = "request level of the register port, into clk through two flops"

# acknowledge level, clk to reg_clk (u_sync_ack)
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.req_seen"]
reason = "acknowledge level of the register port, into reg_clk through two flops"

# The request fields are loaded when busy rises and stay stable until the
# acknowledge, and clk reads them only on the access cycle, the rising edge
# of the synchronised request.
[[crossing]]
scheme = "qualified"
from = ["u_regs.f_wr", "u_regs.f_addr", "u_regs.f_wdata"]
reason = "request fields held in reg_clk registers, read in clk only on the access cycle at the rising edge of the synchronised request level"

# The read data is held in a clk register from the access on. It has no
# reset and loads only at an access made out of reset, so a core reset
# leaves it as the access left it while that access's acknowledge is still
# in the synchroniser, and reg_clk loads reg_rdata from it only when the
# synchronised acknowledge rises.
[[crossing]]
scheme = "qualified"
from = ["u_regs.rd_hold"]
reason = "read data held in a clk register without reset, loaded only at an access made out of reset, so stable from the access through a core reset; loaded into reg_rdata only on the rising edge of the synchronised acknowledge level of that access"
