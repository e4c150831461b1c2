set here [file dirname [file normalize [info script]]]
source $here/setup.tcl
source $here/../common/stage.tcl
source $here/../common/timing.tcl
source $here/finish.tcl
source $here/constraints.tcl
source $here/../common/clock.tcl
source $here/report.tcl
source $here/spine.tcl
source $here/../common/eco_cones.tcl

# the new revision's partition views
set P $::env(POB_PART)
pob_read_lefs [list $::env(POB_PART_LEF)]
pob_read_corners [list ss $P/pob_part_SS.lib ff $P/pob_part_FF.lib]
read_db $::DIR/final.odb
foreach {corner name} {ss SS ff FF} {
  set spef $::env(POB_SO)/parasitics/$name.spef
  if {![file exists $spef]} { error "eco1: no $spef" }
  read_spef -corner $corner $spef
}
pob_top_flow_constraints 1
pob_wires $::LVL(sig_layers) $::LVL(clk_layers)
set_wire_rc -clock -layers $::LVL(cts_wire_layers)
foreach {layers adj} $::LVL(grt_adjust) { set_global_routing_layer_adjustment $layers $adj }

# The clk ports are held to the block's flat mean as in the final
# revision's ECO, from the new partition's flop count.
proc eco_part_flops {file} {
  set f [open $file]; set text [read $f]; close $f
  if {![regexp -line {^flops (\d+)$} $text -> n]} { error "eco1: no flop count in $file" }
  return $n
}
set ::POB_FLAT_GAP [pob_flat_gap [dict create ss $P/pob_part_SS.lib ff $P/pob_part_FF.lib] \
  [eco_part_flops $P/synth_counts.txt]]
pob_top_flow_constraints 1
set pairs [pob_timing_report eco1_in [pob_top_classes]]
lappend pairs eco1_flat_gap_ps [join [lmap g $::POB_FLAT_GAP {format %.1f $g}] /]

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
set f [open $::DIR/reports/eco1_flops.txt w]
foreach name [dict get $change flops] { puts $f $name }
close $f
detailed_placement

# repair of the new paths; the clock tree stays as signed off
set held [eco_hold_unchanged [dict get $change added] [dict get $change unstitched]]
repair_design
repair_timing -setup
pob_hold_repair $::LVL(hold_margin)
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
pnr_repair_routed $::POB(plat)/rcx_patterns.rules $::LVL(hold_margin)
eco_release $held
set drc [pob_route_violations $::DIR/reports/eco1_drc_check.rpt]
if {$drc > 0} { set drc [pnr_repair_route] }
lappend pairs route_violations $drc

pob_fill
set diff [eco_changes $cells [dict get $change flops] $::DIR/reports/eco1_except.txt]
foreach key {added removed resized moved} { lappend pairs eco1_cells_$key [llength [dict get $diff $key]] }
lappend pairs {*}[pob_top_write_final $::DIR eco1 $P/final.gds]
pob_summary $::DIR/reports/eco1_summary.txt $pairs
if {$drc > 0} { puts "ERROR: $drc routing violations remain"; exit 1 }
