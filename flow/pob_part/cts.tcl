set here [file dirname [file normalize [info script]]]
source $here/setup.tcl
source $here/../common/stage.tcl
source $here/../common/timing.tcl
source $here/../common/clock.tcl

pob_read_lefs
pob_read_corners
read_db $::DIR/place.odb
pob_flow_constraints 0
pob_wires $::LVL(sig_layers) $::LVL(clk_layers)
# The platform estimates clock wires at 51 ohm/um, but the tree runs on M5
# (19 ohm/um). With the stock value the builder sizes for wires twice as slow
# as they are (closing notes, asap7).
set_wire_rc -clock -layer M5

# The large clock gates (ingress, write-stage and drain registers, up to 276
# registers across the north band) are copied, one copy per cluster of at
# most cts_gate_copy registers. A single gate there needed three tree levels,
# and every other branch was balanced to them. A gate whose registers are
# spread wide is copied in the same way.
set copies [pob_clone_gates $::LVL(cts_gate_copy) $::LVL(cts_gate_span)]
set strong [pob_gate_cells $::LVL(cts_gate_vt) $::LVL(cts_gate_strong) $::LVL(cts_gate_fanout)]
detailed_placement

# The SRAM clock pins are taken off the clock net, so that the builder does
# not give them a macro tree of their own ahead of the registers (closing
# notes, asap7). They are hung on the register tree once it is built.
file delete -force $::DIR/reports/cts_clock.txt
set sram_clk [pob_sram_clock_off]

clock_tree_synthesis -buf_list $::LVL(cts_bufs) -root_buf $::LVL(cts_root) \
  {*}[pnr_cts_limits $::LVL(cts_max_skew) $::LVL(cts_max_slew) $::LVL(cts_slew_aim)] -apply_ndr $::LVL(cts_ndr)
set sram_nets [pob_sram_clock_on $sram_clk $::LVL(sram_clk_level) $::LVL(sram_clk_buf) $::LVL(sram_clk_driver)]

# Port budgets now count from the mean arrival at the registers. Wires are
# estimated before the constraints are read, because the port delays'
# reference registers are chosen on the clock arrivals (pob_port_refs).
set_wire_rc -clock -layer M5
estimate_parasitics -placement
pob_flow_constraints 1
set pairs [pob_clock_report $::DIR/reports/cts_clock.txt cts_pre]

# Design limits come first, because scan_en and rst_n fan out to every flop.
# Hold is repaired at SS and FF together, with the SDC's 8 ps uncertainty and
# 5% derates (second review, case 4).
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $::LVL(hold_margin)
detailed_placement
estimate_parasitics -placement
# repair again after legalisation
repair_timing -setup
repair_timing -hold -hold_margin $::LVL(hold_margin)
detailed_placement
check_placement
estimate_parasitics -placement

lappend pairs gate_copies $copies strong_gates $strong sram_clock_nets [join $sram_nets ,]
lappend pairs {*}[pob_clock_report $::DIR/reports/cts_clock.txt cts]
lappend pairs {*}[pob_scan_en_tree]
lappend pairs {*}[pob_vt_share]
lappend pairs {*}[pob_timing_report cts [pob_part_classes]]
pob_save cts 1
pob_summary $::DIR/reports/cts_summary.txt $pairs
