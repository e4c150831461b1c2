# Stage 5, top clock tree: root at the south centre (the clk pin), the
# builder's tree for the top's registers and a spine of its own along the
# strip to the eight partition clock pins (spine.tcl),
# the reg_clk tree at the west end, the scan_en buffer tree; then the
# constraints again on the built tree (port delays from the mean arrival),
# setup and hold repair at SS and FF (second review, case 4).
# Targets (architecture, Clocks/reset/scan/Vt; DR-7): at most 250 ps to each
# partition clock pin at SS; the top's registers balanced to the partitions'
# flops; port registers within 30 ps of the mean; 100 ps over the hierarchy.
set here [file dirname [file normalize [info script]]]
source $here/setup.tcl
source $here/../common/stage.tcl
source $here/../common/timing.tcl
source $here/../common/clock.tcl
source $here/report.tcl
source $here/spine.tcl
source $here/constraints.tcl
source $here/../common/scan.tcl
source $here/restitch.tcl

set P $::env(POB_PART)
set libs [dict create ss $P/pob_part_SS.lib ff $P/pob_part_FF.lib]
pob_read_lefs [list $::env(POB_PART_LEF)]
pob_read_corners [list ss $P/pob_part_SS.lib ff $P/pob_part_FF.lib]
read_db $::DIR/place.odb
pob_top_flow_constraints 0
pob_wires $::LVL(sig_layers) $::LVL(clk_layers)
# The platform estimates clock wires at 51 ohm/um; the spine runs on M6 and
# M7 (12 and 13). With the stock value the builder sizes for wires four
# times as slow as they are (closing notes, asap7).
set_wire_rc -clock -layers $::LVL(cts_wire_layers)

# The partitions' clock pins leave the builder's net and get a spine of
# their own (spine.tcl); the builder's tree serves the top's registers and
# clock gates. The skew bound keeps it from spending skew on data paths.
file delete -force $::DIR/reports/cts_clock.txt
set parts [pob_part_clock_off]
clock_tree_synthesis -buf_list $::LVL(cts_bufs) -root_buf $::LVL(cts_root) \
  -max_skew $::LVL(cts_max_skew) -max_sink_slew $::LVL(cts_max_slew) -apply_ndr none
set block [ord::get_db_block]
set top_root ""
foreach it [[[$block findBTerm clk] getNet] getITerms] {
  if {[$it isInputSignal]} { set top_root [[$it getInst] getName] }
}
if {$top_root eq ""} { error "cts: the clk port drives no tree" }
lassign [pob_spine_build $parts $::LVL(spine_y) $::LVL(spine_bufs) $::LVL(spine_step)] sp_insts sp_nets
# The spine runs on M6 and M7.
set_net_routing -layers M6-M7 [get_nets $sp_nets]

# Balance at FF, the hold corner: a delay chain ahead of the early side's
# root, so that the top's registers arrive with the partitions' latest
# flops plus an offset. Inputs that pass to the partitions (gcN_*) count
# from the top's mean with a least delay of 0; the offset covers the OCV
# derates of both clock paths, and spares a hold buffer on each of their
# 2,184 bits (first run of this stage: 7,262 hold buffers).
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
set_wire_rc -clock -layers $::LVL(cts_wire_layers)
estimate_parasitics -placement
lassign [pob_spine_balance [dict get $libs ff] ff $::LVL(spine_offset_ff) $::LVL(spine_dly_buf) $top_root] side stages gap0 gap1 dly
set_dont_touch [get_cells [concat $sp_insts $dly]]
set_dont_touch [get_nets $sp_nets]
detailed_placement
set pairs [list spine_delay_side $side spine_delay_stages $stages spine_gap_before_ps $gap0 spine_gap_after_ps $gap1]
# The merge's input registers a little earlier (spine.tcl, pob_early_gates).
set early [pob_early_gates $::LVL(early_gates) $::LVL(early_levels)]
lappend pairs early_gates [llength $early]

# The top's chains again, in the order of the tree's leaves (restitch.tcl).
set np [llength $::LVL(parts)]
set S [llength [lsearch -all [lmap m [[[ord::get_db] findMaster pob_part] getMTerms] {$m getName}] {scan_in*}]]
set nports [llength [lsearch -all [lmap b [$block getBTerms] {$b getName}] {scan_in*}]]
lappend pairs {*}[pob_top_restitch [expr {$np * $S}] $nports]

# Port budgets now count from the mean arrival at the registers.
# Wires estimated before the constraints: the port delays' reference
# registers are chosen on the clock arrivals that the SDC reads
# (pob_port_refs).
set_wire_rc -clock -layers $::LVL(cts_wire_layers)
estimate_parasitics -placement
pob_top_flow_constraints 1
lappend pairs {*}[pob_top_clock_report $::DIR/reports/cts_clock.txt cts_pre $libs]
lappend pairs {*}[pob_clock_report $::DIR/reports/cts_clock.txt cts_pre]


# Limits first (scan_en reaches every scan flop and each partition: its
# buffer tree), then setup, then hold at both corners: the repair reads ss
# and ff together, with the SDC's 8 ps uncertainty and 5% derates.
repair_design
repair_timing -setup
pob_hold_repair $::LVL(hold_margin)
detailed_placement
estimate_parasitics -placement
# Legalisation moved cells: setup and hold once more.
repair_timing -setup
pob_hold_repair $::LVL(hold_margin)
detailed_placement
check_placement
estimate_parasitics -placement

lappend pairs {*}[pob_top_clock_report $::DIR/reports/cts_clock.txt cts $libs]
lappend pairs {*}[pob_clock_report $::DIR/reports/cts_clock.txt cts]
lappend pairs {*}[pob_scan_en_tree]
lappend pairs {*}[pob_vt_share]
lappend pairs {*}[pob_timing_report cts [pob_top_classes]]
pob_save cts 1
pob_summary $::DIR/reports/cts_summary.txt $pairs
