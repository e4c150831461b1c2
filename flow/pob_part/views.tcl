# Stage 6, partition views for the top: a LEF abstract and a Liberty model of
# one corner. make runs it once a corner (POB_CORNER = SS, then FF), each in a
# session of its own: with several corners loaded every view would take the
# slow clock-to-output (closing notes, asap7). The constraints are the
# partition's without set_driving_cell, which write_timing_model would count
# into every arc.
set here [file dirname [file normalize [info script]]]
source $here/setup.tcl
source $here/../common/laypnr.tcl

set corner $::env(POB_CORNER)
pob_read_lefs
pob_read_corner $corner
read_db $::DIR/groute.odb
read_sdc $::env(POB_SDC)
pob_wires $::LVL(sig_layers) $::LVL(clk_layers)
estimate_parasitics -global_routing

write_timing_model -library_name pob_part_$corner -cell_name pob_part $::DIR/pob_part_$corner.lib
if {$::env(POB_LEF)} {
  # Pins and obstructions of M1 to M5; the supply pins are the M5 straps.
  write_abstract_lef -bloat_occupied_layers $::DIR/pob_part.lef
}
