# Stage 7, partition route: global route with no overflow, repair on the
# global routes, detailed route with no violation, fill, and the final
# database, DEF and GDS that sign-off reads (files.def, files.gds).
set here [file dirname [file normalize [info script]]]
source $here/setup.tcl
source $here/../common/stage.tcl
source $here/../common/timing.tcl
source $here/../common/finish.tcl

pob_read_lefs
pob_read_corners
read_db $::DIR/cts.odb
pob_wires $::LVL(sig_layers) $::LVL(clk_layers)
set_wire_rc -clock -layer M5
# Wires estimated before the constraints: the port delays' reference
# registers are chosen on the clock arrivals that the SDC reads
# (pob_port_refs).
estimate_parasitics -placement
pob_flow_constraints 1
# The platform's adjustment (fastroute.tcl): a quarter of each layer's tracks
# kept back for detailed routing.
set_global_routing_layer_adjustment $::LVL(sig_layers) 0.25

# No -allow_congestion: an overflow stops the stage (the routed layout must
# have none).
global_route -congestion_report_file $::DIR/reports/route_congestion.rpt
estimate_parasitics -global_routing

# Repair on the global routes: what the wires moved since the placement
# estimate. Changed nets are routed again incrementally.
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $::LVL(hold_margin)
detailed_placement
global_route -end_incremental -congestion_report_file $::DIR/reports/route_congestion_incr.rpt
estimate_parasitics -global_routing
set pairs [pob_timing_report grt [pob_part_classes]]

lassign [split $::LVL(sig_layers) -] lo hi
detailed_route -bottom_routing_layer $lo -top_routing_layer $hi \
  -output_drc $::DIR/reports/route_drc.rpt -verbose 1
set drc [pob_route_violations $::DIR/reports/route_drc_check.rpt]
if {$drc > 0} {
  # Mend the markers that are left (the router's own repair).
  set drc [pnr_repair_route]
}
lappend pairs route_violations $drc

# Fill every row (signoff, decks: asap7), then the supply pins of the new
# cells join the nets.
pob_fill
lappend pairs {*}[pob_write_final $::DIR route]
pob_summary $::DIR/reports/route_summary.txt $pairs
if {$drc > 0} { puts "ERROR: $drc routing violations remain"; exit 1 }
