# coverage exclusions of the final revision, which eco1 keeps

[[coverage.exclude]]
module = "pob_alloc"
text = ["else if (alloc) nf_vld_q <= 1'b0;"]
reason = "an allocation that empties the free list: a beat in the write stage has a free block behind it and one more stays unbacked (specification, 5.2; assertion a_kept in pob_credit), so the free list holds two blocks or more when a beat allocates"

# The eco1 revision is the final revision's signed-off layout changed by a
# scripted ECO (flow/pob_part/eco1.tcl, doc/flow.rst, section Functional ECO),
# so everything but the changed cells stays where the final has it.
[frozen]
start = "build/pob_part/final/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the reset fix goes into the final revision's signed-off layout as an ECO, which keeps its ports, pins, outline, placement and clock tree and changes only the cells listed here"
# removed and resized cells and added flops, written by the ECO stage
# (reports/eco1_except.txt); make part-eco-except VARIANT=eco1 checks that
# this block is that list
except = [
  '_20716_',
  '_20730_',
]

# ECO targets
# The patch adds one term (the partition's rst_n, low) to the next state of
# the two crd_q flops, and the equivalence checker lists exactly these two
# points (reports/eco1_changes.txt). Their cones in the eco1 netlist hold 74
# cells, and the layout carries every net of them but the two data nets, so
# one gate is added a flop. The repair may add a setup and a hold buffer a
# flop: 2 + 2 x 2.
[[goal]]
figure = "cells_added"
max = 6

# Each flop's old data gate goes, with at most two hold buffers on its data
# net: 2 x 3.
[[goal]]
figure = "cells_removed"
max = 6

# Only the drivers of the three nets that the new gates read (the rst_n
# port buffer and the two issue terms) may be resized.
[[goal]]
figure = "cells_resized"
max = 3

# The new gates' two outputs, the three nets they read, the two old data
# nets and the nets of up to four repair buffers give 11, and the detailed
# route may move one neighbour of each: 2 x 11.
[[goal]]
figure = "nets_rerouted"
max = 22
