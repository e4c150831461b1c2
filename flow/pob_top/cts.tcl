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
# The platform estimates clock wires at 51 ohm/um, but the spine runs on M6
# and M7 (12 and 13 ohm/um). With the stock value the builder sizes for wires
# four times as slow as they are (closing notes, asap7).
set_wire_rc -clock -layers $::LVL(cts_wire_layers)

# clock gates in the tree's Vt
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(ICG\w+)_ASAP7_75t_R$} [[$inst getMaster] getName] -> stem]} {
    $inst swapMaster [[ord::get_db] findMaster ${stem}_ASAP7_75t_$::LVL(cts_vt)]
  }
}

# register clusters
set parts [pob_part_clock_off]
set roots [pob_cluster_roots [pob_clusters $::LVL(clusters)] $::LVL(spine_buf)]
set_dont_touch [get_cells [lmap r $roots {lindex $r 0}]]
clock_tree_synthesis -buf_list $::LVL(cts_bufs) -root_buf $::LVL(cts_root) \
  {*}[pnr_cts_limits $::LVL(cts_max_skew) $::LVL(cts_max_slew)] -apply_ndr none
unset_dont_touch [get_cells [lmap r $roots {lindex $r 0}]]
set block [ord::get_db_block]
set pairs [list clusters [llength $roots] builder_root_cells_removed [pob_cut_builder_root]]

# spine and cluster trunk
pob_spine_build $parts $::LVL(spine_y) $::LVL(spine_buf) $::LVL(spine_step)
set roots [pob_cluster_feeds $roots $::LVL(spine_buf) $::LVL(spine_y) $::LVL(feed_step)]
lappend pairs cluster_roots_kept [llength $::pob_roots_kept]
pnr_net_layers $::LVL(spine_layers) [get_nets $::spine_nets]
create_ndr -name $::LVL(trunk_ndr) -spacing $::LVL(trunk_spacing)
foreach net $::spine_nets { assign_ndr -ndr $::LVL(trunk_ndr) -net $net }
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
set_wire_rc -clock -layers $::LVL(cts_wire_layers)

# Cluster latency is balanced and repaired on global routes. On placement
# estimates the merge's clusters came out 40 to 110 ps early, and the hold
# buffers placed for that clock then cost setup.
foreach {layers adj} $::LVL(grt_adjust) { set_global_routing_layer_adjustment $layers $adj }
global_route -allow_congestion
estimate_parasitics -global_routing
global_route -start_incremental
set ::pob_grt 1
foreach b [pob_cluster_balance $roots $libs $::LVL(dly_buf)] {
  lassign $b name stages ss ff
  lappend pairs ${name}_stages $stages ${name}_gap_ss_ps $ss ${name}_gap_ff_ps $ff
}
detailed_placement
lappend pairs clock_cells_held [pob_hold_clock_tree]

# top chains again in the order of the tree's leaves (restitch.tcl)
set np [llength $::LVL(parts)]
set S [llength [lsearch -all [lmap m [[[ord::get_db] findMaster pob_part] getMTerms] {$m getName}] {scan_in*}]]
set nports [llength [lsearch -all [lmap b [$block getBTerms] {$b getName}] {scan_in*}]]
lappend pairs {*}[pob_top_restitch [expr {$np * $S}] $nports]

# Port budgets now count from the mean arrival at the registers. Wires are
# estimated before the constraints are read, because the port delays'
# reference registers are chosen on the clock arrivals (pob_port_refs).
pob_grt_refresh
pob_top_flow_constraints 1
lappend pairs {*}[pob_top_clock_report $::DIR/reports/cts_clock.txt cts_pre $libs]
lappend pairs {*}[pob_clock_report $::DIR/reports/cts_clock.txt cts_pre]
# Design limits come first, because scan_en reaches every scan flop and each
# partition through its buffer tree. Hold is repaired at SS and FF together,
# with the SDC's 8 ps uncertainty and 5% derates.
repair_design
repair_timing -setup
pob_hold_repair $::LVL(hold_margin)
pob_grt_refresh
# repair again after legalisation
repair_timing -setup
pob_hold_repair $::LVL(hold_margin)
detailed_placement
global_route -end_incremental
set ::pob_grt 0
check_placement
estimate_parasitics -global_routing

lappend pairs {*}[pob_top_clock_report $::DIR/reports/cts_clock.txt cts $libs]
lappend pairs {*}[pob_clock_report $::DIR/reports/cts_clock.txt cts]
lappend pairs {*}[pob_scan_en_tree]
lappend pairs {*}[pob_vt_share]
lappend pairs {*}[pob_timing_report cts [pob_top_classes]]
pob_save cts 1
pob_summary $::DIR/reports/cts_summary.txt $pairs
