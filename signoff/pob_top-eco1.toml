# coverage exclusions of the final revision, which eco1 keeps

[[coverage.exclude]]
module = "pob_alloc"
text = ["else if (alloc) nf_vld_q <= 1'b0;"]
reason = "an allocation that empties the free list: a beat in the write stage has a free block behind it and one more stays unbacked (specification, 5.2; assertion a_kept in pob_credit), so the free list holds two blocks or more when a beat allocates"

# register port crossings, four-phase handshake (project specification,
# section Register port)
# The synchroniser stages have no reset, so that each follows the other
# domain through a reset of its own.

# request level, reg_clk to clk (req_s1, req_s2)
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.busy"]
reason = "request level of the register port, into clk through two flops"

# acknowledge level, clk to reg_clk (ack_s1, ack_s2)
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

# The read data is held in a clk register from the access on, and reg_clk
# loads reg_rdata from it only when the synchronised acknowledge rises.
[[crossing]]
scheme = "qualified"
from = ["u_regs.rd_hold"]
reason = "read data held in a clk register, loaded into reg_rdata only on the rising edge of the synchronised acknowledge level"

# The eco1 revision is the final revision's signed-off layout changed by a
# scripted ECO (flow/pob_top/eco1.tcl, doc/flow.rst, section Functional ECO),
# so everything but the changed cells stays where the final has it.
[frozen]
start = "build/pob_top/final/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the reset fix goes into the final revision's signed-off layout as an ECO, which keeps its ports, pins, outline, placement and clock tree and changes only the cells listed here"
# removed and resized cells and added flops, written by the ECO stage
# (reports/eco1_except.txt); make top-eco-except VARIANT=eco1 checks that
# this block is that list
except = [
  '_19779_',
  '_19782_',
  '_19789_',
  '_19961_',
  '_19962_',
  '_19963_',
  '_19964_',
  '_19967_',
  '_27889_',
  '_27900_',
  '_27932_',
  '_27935_',
  '_27936_',
  '_27938_',
  '_27939_',
  '_27940_',
  '_27941_',
  '_27942_',
  '_27963_',
  '_27964_',
  '_27965_',
  '_27967_',
  'hold23128',
  'hold29153',
  'load_slew20998',
  'rebuffer1001',
  'rebuffer1002',
  'rebuffer13084',
  'rebuffer13172',
  'rebuffer1339',
  'rebuffer1487',
  'rebuffer1488',
  'remap34444',
  'remap34445',
  'remap34446',
  'u_regs.ack_seen$_SDFF_PP0_',
  'u_regs.ack_tgl$_SDFFE_PP0P_',
  'u_regs.req_tgl$_DFFE_PP_',
]

# ECO targets
# The equivalence checker lists 86 points at which the eco1 netlist
# differs (reports/eco1_changes.txt): asg_rdy and ras_vld (one clear term
# each), the handshake's busy, req_s1, req_s2, ack_s1, ack_s2 and reg_ack,
# the registers that the register port writes (cfg_en, cfg_rsv, err_part,
# err_seq_gap, whose strobe follows the new access condition) and the
# enables of four clock gates; req_tgl, ack_tgl and ack_seen go. The cones
# of these points in the eco1 netlist hold 509 cells, and the layout
# carries all their nets but 38. Each of those 38 gates may get a repair
# buffer on its output, and each of the 99 old nets that they read one to
# keep its old loads' slew: 38 + 38 + 99.
[[goal]]
figure = "cells_added"
max = 175

# The sweep removes only gates of the changed points' old cones in the
# final layout (898 cells), and the three registers.
[[goal]]
figure = "cells_removed"
max = 901

# Only the drivers of the 99 old nets that the new gates read may be
# resized.
[[goal]]
figure = "cells_resized"
max = 99

# The nets whose pins the change moves are the 38 new gates' outputs, the
# 99 old nets they read, the 86 old data and enable nets and the nets of
# the 38 removed cells (261), and the detailed route may move one
# neighbour of each: 2 x 261.
[[goal]]
figure = "nets_rerouted"
max = 522
