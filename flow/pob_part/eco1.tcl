set here [file dirname [file normalize [info script]]]
source $here/setup.tcl
source $here/../common/stage.tcl
source $here/../common/timing.tcl
source $here/../common/finish.tcl
source $here/../common/eco_cones.tcl

pob_read_lefs
pob_read_corners
read_db $::DIR/final.odb
# sign-off's parasitics of the final revision, before the constraints
# (pob_port_refs)
foreach {corner spef} $::env(POB_SPEF) { read_spef -corner $corner $spef }
pob_flow_constraints 1
pob_wires $::LVL(sig_layers) $::LVL(clk_layers)
set_global_routing_layer_adjustment $::LVL(sig_layers) 0.25
set pairs [pob_timing_report eco1_in [pob_part_classes]]

# cones
remove_fillers
set cells [eco_cells]
set pins [eco_net_pins]
set locked [eco_lock]
global_route -start_incremental
set change [eco_cones_apply $::env(POB_ECO_CONES) eco1_]
foreach key {added reused removed old_cone flops rewired unstitched} {
  lappend pairs eco1_$key [llength [dict get $change $key]]
}
detailed_placement

# repair of the new paths, with the flow's ECO margins
set held [eco_hold_unchanged [dict get $change added] [dict get $change unstitched]]
repair_design
repair_timing -setup -setup_margin $::LVL(eco_setup_margin)
set_false_path -hold -from [get_ports scan_in*]
repair_timing -hold -hold_margin $::LVL(eco_hold_margin)
eco_release $held
detailed_placement
eco_unlock $locked

# route
set touched [eco_clear_touched $pins]
lappend pairs eco1_nets_rerouted [llength $touched]
global_route -end_incremental -congestion_report_file $::DIR/reports/eco1_congestion.rpt
lappend pairs eco1_route_retries [eco_detailed_route $::LVL(sig_layers) $::DIR/reports/eco1_drc.rpt]
set drc [pob_route_violations $::DIR/reports/eco1_drc_check.rpt]
if {$drc > 0} { set drc [pnr_repair_route] }

# The repair above read estimates on the new nets. Rounds on the flow's own
# extraction of the routed wires follow, held to the new cells as before:
# on the top a reused net's old INVx1 drove 29.9 fF to a repair buffer
# that the estimate had placed close.
set new [lmap name [dict keys [eco_cells]] { if {[dict exists $cells $name]} { continue } else { set name } }]
set held [eco_hold_unchanged $new [dict get $change unstitched]]
pnr_repair_routed $::POB(plat)/rcx_patterns.rules $::LVL(eco_hold_margin)
eco_release $held
set drc [pob_route_violations $::DIR/reports/eco1_drc_check.rpt]
if {$drc > 0} { set drc [pnr_repair_route] }
lappend pairs route_violations $drc

pob_fill
set diff [eco_changes $cells [dict get $change flops] $::DIR/reports/eco1_except.txt]
foreach key {added removed resized moved} { lappend pairs eco1_cells_$key [llength [dict get $diff $key]] }
lappend pairs {*}[pob_write_final $::DIR eco1]
pob_summary $::DIR/reports/eco1_summary.txt $pairs
if {$drc > 0} { puts "ERROR: $drc routing violations remain"; exit 1 }
