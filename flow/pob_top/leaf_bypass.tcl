set here [file dirname [file normalize [info script]]]
source $here/setup.tcl
source $here/../common/stage.tcl
source $here/../common/timing.tcl
source $here/../common/finish.tcl
source $here/finish.tcl
source $here/constraints.tcl

# The registers named in POB_LEAF_BYPASS leave their leaf clock buffer for
# the net that feeds it, one clock stage earlier, and a leaf buffer left
# with no load goes. This mends a port register whose clock arrives over
# sign-off's port-skew bound after the ECO (runs/top-final-pins-feeds.rst),
# on the routed database, with only the touched nets routed again.
set P $::env(POB_PART)
pob_read_lefs [list $::env(POB_PART_LEF)]
pob_read_corners [list ss $P/pob_part_SS.lib ff $P/pob_part_FF.lib]
read_db $::DIR/final.odb
pob_wires $::LVL(sig_layers) $::LVL(clk_layers)
set_wire_rc -clock -layers $::LVL(cts_wire_layers)
pob_top_flow_constraints 1
foreach {layers adj} $::LVL(grt_adjust) { set_global_routing_layer_adjustment $layers $adj }

set block [ord::get_db_block]
remove_fillers
global_route -start_incremental
set moved 0; set removed 0
foreach name $::env(POB_LEAF_BYPASS) {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "leaf_bypass: no register $name" }
  set ck [$inst findITerm CLK]
  set leaf [$ck getNet]
  set buf ""
  foreach it [$leaf getITerms] { if {[$it isOutputSignal]} { set buf [$it getInst] } }
  if {$buf eq "" || ![regexp {^BUF} [[$buf getMaster] getName]]} { error "leaf_bypass: the clock of $name comes from no buffer" }
  set up [[$buf findITerm A] getNet]
  $leaf setDoNotTouch 0; $up setDoNotTouch 0; $buf setDoNotTouch 0
  $ck disconnect
  $ck connect $up
  incr moved
  if {[llength [$leaf getITerms]] == 1} {
    odb::dbInst_destroy $buf
    odb::dbNet_destroy $leaf
    incr removed
  }
  $up setDoNotTouch 1
}
global_route -end_incremental -congestion_report_file $::DIR/reports/bypass_congestion.rpt
lassign [split $::LVL(sig_layers) -] lo hi
detailed_route -bottom_routing_layer $lo -top_routing_layer $hi \
  -output_drc $::DIR/reports/bypass_drc.rpt -verbose 1
set drc [pob_route_violations $::DIR/reports/bypass_drc_check.rpt]
if {$drc > 0} { set drc [pnr_repair_route] }
set pairs [list bypass_registers_moved $moved bypass_leaf_buffers_removed $removed route_violations $drc]
pob_fill
lappend pairs {*}[pob_top_write_final $::DIR bypass $P/final.gds]
pob_summary $::DIR/reports/bypass_summary.txt $pairs
if {$drc > 0} { puts "ERROR: $drc routing violations remain"; exit 1 }
