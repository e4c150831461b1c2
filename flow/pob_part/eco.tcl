# Stage 9, partition ECO on the routed database: the last setup, hold and slew
# misses that sign-off finds, repaired on sign-off's own parasitics, then an
# incremental route and the final files again (closing notes, ECOs).
#   POB_SPEF  sign-off's parasitics, "corner file" pairs (ss and ff)
# A round: read the routed database and the SPEF of each corner, take the
# fillers out, repair, place the new and resized cells (the others stay
# locked), destroy the wires of each net whose pins changed or moved, route
# again, fill.
set here [file dirname [file normalize [info script]]]
source $here/setup.tcl
source $here/../common/stage.tcl
source $here/../common/timing.tcl
source $here/../common/finish.tcl

pob_read_lefs
pob_read_corners
read_db $::DIR/final.odb
# Sign-off's parasitics before the constraints: the port delays' reference
# registers are chosen on the clock arrivals that the SDC reads
# (pob_port_refs); without wires they came 50 ps early at SS.
foreach {corner spef} $::env(POB_SPEF) { read_spef -corner $corner $spef }
pob_flow_constraints 1
pob_wires $::LVL(sig_layers) $::LVL(clk_layers)
set_global_routing_layer_adjustment $::LVL(sig_layers) 0.25
set pairs [pob_timing_report eco_in [pob_part_classes]]

# Each net's pins and their places, to find the nets that the repair touches.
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

# Setup misses on port paths whose hold padding has grown past need: with the
# routed wires, hold at FF often has more slack than the repair saw on
# estimates, and each padding buffer costs three times its FF delay at SS.
# One padding buffer goes off such a path while the endpoint's hold slack
# keeps hold_keep ps over what the buffer gave; a few passes.
proc pob_unpad_setup {target hold_keep passes} {
  set removed 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    set drop {}
    foreach pe [find_timing_paths -path_delay max -scenes ss -group_path_count 2000 -endpoint_path_count 1 -slack_max $target] {
      set ep [get_property $pe endpoint]
      set hold [get_property $ep slack_min]
      foreach pt [get_property $pe points] {
        set inst [[get_property $pt pin] instance]
        set name [get_full_name $inst]
        if {![string match hold* $name] || ![string match BUF* [get_property $inst ref_name]]} { continue }
        # A padding buffer gives at most about 16 ps at FF (BUFx4).
        if {$hold - 16.0 >= $hold_keep && $name ni $drop} { lappend drop $name }
        break
      }
    }
    if {![llength $drop]} { break }
    remove_buffers {*}$drop
    incr removed [llength $drop]
  }
  return $removed
}

remove_fillers
set before [pob_net_pins]
set block [ord::get_db_block]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED; lappend locked [$inst getName] }
}
global_route -start_incremental
# On sign-off's own parasitics a small miss is worth the area: the price of
# 1 % of period is raised (the router's default gives up), and the
# margins are small (eco_margin, eco_setup_margin): these wires are the ones
# sign-off reads, though the flow's timer reads them a few ps better.
pnr_area_weight 30
lappend pairs eco_unpadded [pob_unpad_setup $::LVL(eco_setup_target) $::LVL(eco_margin) 3]
repair_design
repair_timing -setup -setup_margin $::LVL(eco_setup_margin)
# Hold: what misses, with a small margin (eco_hold_margin): the flow read an
# ingress port hold at FF 1.1 ps better than sign-off, with the same
# reference register (-3.2 against -4.3 ps).
# The scan inputs' holds stay as routed: on the same layout and parasitics
# sign-off read scan_in[0] to its first flop's SI at +11.0 ps at FF, the flow
# at -18.5 ps, and the flow's padding then broke that path's setup at SS by
# 14.0 ps in sign-off (runs of this stage). Sign-off still times them.
set_false_path -hold -from [get_ports scan_in*]
repair_timing -hold -hold_margin $::LVL(eco_hold_margin)
# Only new and resized cells move; the rest stays as routed.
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
lappend pairs route_violations $drc
pob_fill
lappend pairs {*}[pob_write_final $::DIR eco]
pob_summary $::DIR/reports/eco_summary.txt $pairs
if {$drc > 0} { puts "ERROR: $drc routing violations remain"; exit 1 }
