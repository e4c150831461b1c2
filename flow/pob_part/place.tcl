set here [file dirname [file normalize [info script]]]
source $here/setup.tcl
source $here/../common/stage.tcl
source $here/../common/scan.tcl
source $here/../common/timing.tcl
source $here/../common/regions.tcl

pob_read_lefs
pob_read_corners
read_db $::DIR/floorplan.odb
pob_constraints
pob_wires $::LVL(sig_layers) $::LVL(clk_layers)

# scan twins before placement
set swapped [pob_scan_swap]

# port register bands
set port_regs [pob_port_regions $::LVL(port_edges) $::LVL(port_band)]
# bank muxes in the pin channels (DR-8)
set f [open $::DIR/reports/channels.box]; set boxes [split [string trim [read $f]] "\n"]; close $f
set chan_regs [pob_channel_regions $boxes]

# The final revision's bypass adds to the routes that leave the east channel's
# mouth eastward over the hi pair's east SRAM, in the gcell row that the
# macro's top edge cuts. Its placement also aims at routes (POB_PLACE_RC, a
# share of capacity from part.mk), which holds that mouth within capacity
# (DR-8); the base places for timing alone.
set place_opts [pnr_place_options]
if {[info exists ::env(POB_PLACE_RC)] && $::env(POB_PLACE_RC) ne ""} {
  lappend place_opts -routability_driven -routability_target_rc_metric $::env(POB_PLACE_RC)
}
global_placement -timing_driven {*}$place_opts -density $::LVL(density)

# scan chains by location
set chains {}
foreach p [lsort -dictionary [lmap b [[ord::get_db_block] getBTerms] {
    expr {[string match {scan_in*} [$b getName]] ? [$b getName] : [continue]}}]] {
  regexp {\[(\d+)\]} $p -> k
  lappend chains [list $p "scan_out\[$k\]"]
}
set lengths [pob_scan_stitch $chains {} u]
pob_scan_report $::DIR/reports/scan_chains.txt $chains
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
if {$longest > 1500} { puts "ERROR: a chain of $longest flops, over 1,500"; exit 1 }
if {$longest > 1.1 * $shortest} { puts "ERROR: chains of $shortest to $longest flops, not within 10%"; exit 1 }

pob_drop_regions
pob_drop_blockages

# Every switching port gets a buffer (signoff, electrical). buffer_ports
# leaves out scan_en, which the functional constraints hold at 0, so its
# buffer is inserted here and the clock stage builds its tree.
buffer_ports
insert_buffer -net [get_nets -of_objects [get_ports scan_en]] -buffer_cell BUFx4_ASAP7_75t_R \
  -buffer_name scan_en_port -net_name scan_en_port

# repair, legalise and repair again
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement
estimate_parasitics -placement

set pairs [list port_registers [join $port_regs ,] channel_muxes [join $chan_regs ,] scan_swapped $swapped scan_chains [llength $chains] scan_lengths [join $lengths ,]]
lappend pairs {*}[pob_vt_share]
lappend pairs {*}[pob_timing_report place [pob_part_classes]]
report_design_area > $::DIR/reports/place_area.txt
pob_save place 1
write_verilog $::DIR/place.v
pob_summary $::DIR/reports/place_summary.txt $pairs
