set here [file dirname [file normalize [info script]]]
source $here/setup.tcl
source $here/../common/stage.tcl
source $here/../common/timing.tcl
source $here/finish.tcl
source $here/constraints.tcl

set P $::env(POB_PART)
pob_read_lefs [list $::env(POB_PART_LEF)]
pob_read_corners [list ss $P/pob_part_SS.lib ff $P/pob_part_FF.lib]
read_db $::DIR/cts.odb
pob_wires $::LVL(sig_layers) $::LVL(clk_layers)
set_wire_rc -clock -layers $::LVL(cts_wire_layers)
# Wires are estimated before the constraints are read, because the port
# delays' reference registers are chosen on the clock arrivals (pob_port_refs).
estimate_parasitics -placement
pob_top_flow_constraints 1

# detailed routing reserve by layer
foreach {layers adj} $::LVL(grt_adjust) { set_global_routing_layer_adjustment $layers $adj }

# The first global route is kept whatever its overflow, so that the map shows
# where the drain buses crowd. A gcell edge over the full capacity plus
# grt_full_slack stops the stage, because the detailed router has no free
# track left there. Edges over the adjusted capacity alone go on to the
# detailed router, whose violations stop the stage.
global_route -allow_congestion -congestion_report_file $::DIR/reports/congestion.rpt
write_global_route_segments $::DIR/groute.segs
set f [open $::DIR/reports/congestion_frame.txt w]; close $f
pob_congestion_frame $::DIR/reports/congestion_frame.txt $::LVL(sig_layers) [lindex $::LVL(grt_adjust) end]
set f [open $::DIR/reports/congestion_frame.txt a]
puts $f "macro_layers M1 M2 M3 M4 M5"
close $f
set f [open $::DIR/reports/congestion.rpt]; set text [read $f]; close $f
set amax [tcl::mathfunc::max {*}[lmap {l a} $::LVL(grt_adjust) {set a}]]
set over 0; set full 0
foreach {- cap use} [regexp -all -inline {capacity:(\d+) usage:(\d+)} $text] {
  incr over
  if {$use > int($cap / (1.0 - $amax)) + $::LVL(grt_full_slack)} { incr full }
}
set pairs [list groute_overflow_edges $over groute_edges_over_full_capacity_and_slack $full]
estimate_parasitics -global_routing
lappend pairs {*}[pob_timing_report groute [pob_top_classes]]
if {$full > 0} {
  pob_save groute 1
  pob_summary $::DIR/reports/route_summary.txt $pairs
  puts "ERROR: global routing overflows the full capacity on $full gcell edges (reports/congestion.rpt)"
  exit 1
}

# repair on the global routes
global_route -start_incremental
repair_design
repair_timing -setup
pob_hold_repair $::LVL(hold_margin)
detailed_placement
global_route -end_incremental -congestion_report_file $::DIR/reports/route_congestion_incr.rpt
estimate_parasitics -global_routing
lappend pairs {*}[pob_timing_report grt [pob_top_classes]]

lassign [split $::LVL(sig_layers) -] lo hi
detailed_route -bottom_routing_layer $lo -top_routing_layer $hi \
  -output_drc $::DIR/reports/route_drc.rpt -verbose 1
set drc [pob_route_violations $::DIR/reports/route_drc_check.rpt]
if {$drc > 0} {
  # router's own repair
  set drc [pnr_repair_route]
}
lappend pairs route_violations $drc

# fill every row (signoff, decks: asap7)
pob_fill
lappend pairs {*}[pob_top_write_final $::DIR route $P/final.gds]
pob_summary $::DIR/reports/route_summary.txt $pairs
if {$drc > 0} { puts "ERROR: $drc routing violations remain"; exit 1 }
