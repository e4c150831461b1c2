set here [file dirname [file normalize [info script]]]
source $here/setup.tcl
source $here/../common/stage.tcl
source $here/abstract.tcl

# One corner a session, because with several corners loaded every view
# takes the slow clock-to-output (closing notes, asap7).
set corner $::env(POB_CORNER)
pob_read_lefs
pob_read_corner $corner
read_db $::DIR/final.odb
# POB_VIEWS leaves set_driving_cell out of the SDC, since write_timing_model
# would count the clock port's driver into every arc (closing notes, asap7).
# The tree is built, so the model carries the partition's clock latency.
set ::POB_VIEWS 1
set ::clock_tree_built 1
read_sdc $::env(POB_SDC)
set_propagated_clock [all_clocks]
pob_wires $::LVL(sig_layers) $::LVL(clk_layers)
pnr_extract $::POB(plat)/rcx_patterns.rules

write_timing_model -library_name pob_part_$corner -cell_name pob_part $::DIR/pob_part_$corner.lib
if {$::env(POB_LEF)} {
  write_abstract_lef -bloat_occupied_layers $::DIR/pob_part_stock.lef
  lassign [pob_write_abstract $::DIR/pob_part_stock.lef $::DIR/pob_part.lef 0.024 0.072] slots rects
  pob_summary $::DIR/reports/abstract_summary.txt [list pin_slots $slots obstruction_rects $rects]
}
