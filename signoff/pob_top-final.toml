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
