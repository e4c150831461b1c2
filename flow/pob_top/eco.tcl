set here [file dirname [file normalize [info script]]]
source $here/setup.tcl
source $here/../common/stage.tcl
source $here/../common/timing.tcl
source $here/finish.tcl
source $here/constraints.tcl
source $here/../common/clock.tcl
source $here/report.tcl
source $here/spine.tcl

set P $::env(POB_PART)
pob_read_lefs [list $::env(POB_PART_LEF)]
pob_read_corners [list ss $P/pob_part_SS.lib ff $P/pob_part_FF.lib]
read_db $::DIR/final.odb
# Sign-off's parasitics are read before the constraints, because the port
# delays' reference registers are chosen on the clock arrivals (pob_port_refs).
foreach {corner name} {ss SS ff FF} {
  set spef $::env(POB_SO)/parasitics/$name.spef
  if {![file exists $spef]} { error "eco: no $spef (run sign-off first)" }
  read_spef -corner $corner $spef
}
pob_top_flow_constraints 1
pob_wires $::LVL(sig_layers) $::LVL(clk_layers)
set_wire_rc -clock -layers $::LVL(cts_wire_layers)
foreach {layers adj} $::LVL(grt_adjust) { set_global_routing_layer_adjustment $layers $adj }

set pairs [pob_timing_report eco_in [pob_top_classes]]

# flops of one partition, from its synthesis counts
proc pob_part_flops {file} {
  set f [open $file]; set text [read $f]; close $f
  if {![regexp -line {^flops (\d+)$} $text -> n]} { error "eco: no flop count in $file" }
  return $n
}

# pins and places of every net
proc pob_net_pins {} {
  set d [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} { continue }
    set pins {}
    foreach it [$net getITerms] {
      lappend pins "[[$it getInst] getName]/[[$it getMTerm] getName]@[[$it getInst] getLocation]"
    }
    dict set d [$net getName] [lsort $pins]
  }
  return $d
}

remove_fillers
set before [pob_net_pins]
set block [ord::get_db_block]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED; lappend locked [$inst getName] }
}
global_route -start_incremental

# Clock delay stages go in on sign-off's wires in the first round on a routed
# layout (POB_ECO_CLOCK 1). A later round repairs timing alone.
if {[pob_env POB_ECO_CLOCK 1]} {
  set ::spine_insts {}
  pob_hold_clock_tree 0
  set balance [pob_cluster_rebalance [dict create ss $P/pob_part_SS.lib ff $P/pob_part_FF.lib] $::LVL(dly_buf)]
  lassign [lindex $balance 0] - spine_stages spread_ss spread_ff latest_ss
  lappend pairs eco_spine_stages $spine_stages eco_planned_spread_ss_ps $spread_ss eco_planned_spread_ff_ps $spread_ff \
    eco_planned_latest_ss_ps $latest_ss
  foreach b [lrange $balance 1 end] { lappend pairs [lindex $b 0]_stages_added [lindex $b 1] }
  pob_hold_clock_tree 1
}

# Stages can be added by hand to named clusters (POB_ECO_STAGES, feed net and
# count), where the paths between two clusters want a skew that the
# rebalance does not see.
set extra [pob_env POB_ECO_STAGES {}]
if {[llength $extra]} {
  set ::spine_insts {}
  pob_hold_clock_tree 0
  set found [pob_cluster_find]
  foreach {net n} $extra {
    set r [lsearch -inline -index 0 $found $net]
    if {$r eq ""} { error "eco: no cluster with feed net $net" }
    for {set i 0} {$i < $n} {incr i} { pob_feed_stage $net $::LVL(dly_buf) }
    lappend pairs ${net}_stages_added_by_hand $n
  }
  pob_hold_clock_tree 1
}

# ports held to the flat mean as well
set ::POB_FLAT_GAP [pob_flat_gap [dict create ss $P/pob_part_SS.lib ff $P/pob_part_FF.lib] \
  [pob_part_flops $P/synth_counts.txt]]
lappend pairs eco_flat_gap_ps [join [lmap g $::POB_FLAT_GAP {format %.1f $g}] /]
pob_top_flow_constraints 1

repair_design
repair_timing -setup
pob_hold_repair $::LVL(hold_margin)
# only new and resized cells move
detailed_placement
foreach name $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
set after [pob_net_pins]
set touched 0
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} { continue }
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr touched
}
lappend pairs eco_nets_rerouted $touched
global_route -end_incremental -congestion_report_file $::DIR/reports/eco_congestion.rpt

lassign [split $::LVL(sig_layers) -] lo hi
detailed_route -bottom_routing_layer $lo -top_routing_layer $hi \
  -output_drc $::DIR/reports/eco_drc.rpt -verbose 1
set drc [pob_route_violations $::DIR/reports/eco_drc_check.rpt]
if {$drc > 0} { set drc [pnr_repair_route] }

# The repair above timed on the old wires, and its own cells' wires can break
# a limit (one hold cell drove 26.6 fF after such a round). Rounds on the
# flow's own extraction, which agrees with sign-off to a few ps, follow.
if {[pob_env POB_ECO_ROUTED 1]} {
  pnr_repair_routed $::POB(plat)/rcx_patterns.rules $::LVL(hold_margin)
  set drc [pob_route_violations $::DIR/reports/eco_drc_check.rpt]
  if {$drc > 0} { set drc [pnr_repair_route] }
}
lappend pairs route_violations $drc
pob_fill
lappend pairs {*}[pob_top_write_final $::DIR eco $P/final.gds]
pob_summary $::DIR/reports/eco_summary.txt $pairs
if {$drc > 0} { puts "ERROR: $drc routing violations remain"; exit 1 }
