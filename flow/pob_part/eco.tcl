set here [file dirname [file normalize [info script]]]
source $here/setup.tcl
source $here/../common/stage.tcl
source $here/../common/timing.tcl
source $here/../common/finish.tcl

pob_read_lefs
pob_read_corners
read_db $::DIR/final.odb
# Sign-off's parasitics are read before the constraints, because the port
# delays' reference registers are chosen on the clock arrivals
# (pob_port_refs). Without wires they came 50 ps early at SS.
foreach {corner spef} $::env(POB_SPEF) { read_spef -corner $corner $spef }
pob_flow_constraints 1
pob_wires $::LVL(sig_layers) $::LVL(clk_layers)
set_global_routing_layer_adjustment $::LVL(sig_layers) 0.25
set pairs [pob_timing_report eco_in [pob_part_classes]]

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

# Padding buffers come off port paths that miss setup once hold has slack to
# spare. On routed wires hold at FF often has more slack than the repair saw
# on estimates, and each padding buffer costs three times its FF delay at SS.
# A buffer is removed only while its endpoint keeps hold_keep ps of hold.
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
# The area price of 1% of period is raised, because on sign-off's parasitics
# a small miss is worth the area and the default gives up. The margins are
# small because these are the wires that sign-off reads.
pnr_area_weight 30
lappend pairs eco_unpadded [pob_unpad_setup $::LVL(eco_setup_target) $::LVL(eco_margin) 3]
repair_design
repair_timing -setup -setup_margin $::LVL(eco_setup_margin)
# Hold is repaired with a small margin, because the flow read an ingress
# port hold at FF 1.1 ps better than sign-off (-3.2 against -4.3 ps).
# The scan inputs' hold is left as routed. Sign-off read scan_in[0] to its
# first flop at +11.0 ps at FF where the flow read -18.5 ps, and the flow's
# padding then broke that path's setup at SS by 14.0 ps. Sign-off still times
# these paths.
set_false_path -hold -from [get_ports scan_in*]
repair_timing -hold -hold_margin $::LVL(eco_hold_margin)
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
lappend pairs route_violations $drc
pob_fill
lappend pairs {*}[pob_write_final $::DIR eco]
pob_summary $::DIR/reports/eco_summary.txt $pairs
if {$drc > 0} { puts "ERROR: $drc routing violations remain"; exit 1 }
