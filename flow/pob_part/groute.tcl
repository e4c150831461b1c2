set here [file dirname [file normalize [info script]]]
source $here/setup.tcl
source $here/../common/stage.tcl
source $here/../common/timing.tcl

pob_read_lefs
pob_read_corners
read_db $::DIR/place.odb
pob_constraints
pob_wires $::LVL(sig_layers) $::LVL(clk_layers)
# platform's layer adjustment (fastroute.tcl)
set_global_routing_layer_adjustment $::LVL(sig_layers) 0.25

# Overflow is reported and not refused here. The channel check after this
# stage judges it (check_channels.tcl).
global_route -allow_congestion -congestion_report_file $::DIR/reports/congestion.rpt \
  -guide_file $::DIR/groute.guide
write_global_route_segments $::DIR/groute.segs
estimate_parasitics -global_routing
pob_congestion_frame $::DIR/reports/congestion_frame.txt $::LVL(sig_layers) 0.25

set pairs [pob_timing_report groute [pob_part_classes]]
lappend pairs {*}[pob_vt_share]
report_wire_length -net * -summary > $::DIR/reports/groute_wire.txt
pob_save groute 1
pob_summary $::DIR/reports/groute_summary.txt $pairs
