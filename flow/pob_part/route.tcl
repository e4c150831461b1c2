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
# Wires are estimated before the constraints are read, because the port
# delays' reference registers are chosen on the clock arrivals (pob_port_refs).
estimate_parasitics -placement
pob_flow_constraints 1
# platform's layer adjustment (fastroute.tcl)
set_global_routing_layer_adjustment $::LVL(sig_layers) 0.25

# overflow stops the stage
global_route -congestion_report_file $::DIR/reports/route_congestion.rpt
estimate_parasitics -global_routing

# repair on the global routes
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
# router's own repair
  set drc [pnr_repair_route]
}
lappend pairs route_violations $drc

# fill every row (signoff, decks: asap7)
pob_fill
lappend pairs {*}[pob_write_final $::DIR route]
pob_summary $::DIR/reports/route_summary.txt $pairs
if {$drc > 0} { puts "ERROR: $drc routing violations remain"; exit 1 }
